# EQUIVALENCE REFUSAL CASE
# Release 1.1's clock gate ECO netlist, without the zero frame size mend,
# against the mended RTL must be refused with a difference: exit 1 and the
# checker's NOT-EQUIVALENT verdict. An undecided run (exit 2) fails the case.
.PHONY: eco-zero-equiv-unmended eco-zero-equiv-fails
eco-zero-equiv-unmended: $(ECO_LAYOUT)/eco.v $(ECO_PART_SYNTH)/files.f $(PART_NETLIST)
	$(call equivalence,dfu_part,$(ECO_PART)/equivalence_unmended,$(ECO_PART_SYNTH)/files.f,$(ECO_LAYOUT)/eco.v,$(PART_SYNTH)/stages,$(EQUIVALENCE_THREADS))

eco-zero-equiv-fails: eco-rtl
	@status=0; $(MAKE) --no-print-directory eco-zero-equiv-unmended > $(ECO_PART)/equivalence_unmended.log 2>&1 || status=$$?; \
	  log=$(ECO_PART)/equivalence_unmended/eqcheck.log; \
	  if test $$status = 0; then tail -5 $$log; echo "the netlist without the mend was found equal to the mended RTL"; exit 1; fi; \
	  grep -m 1 'Found difference for' $$log && grep -qx '.*Verdict: NOT-EQUIVALENT (exit 1)' $$log \
	    || { tail -8 $(ECO_PART)/equivalence_unmended.log; echo "failed, but not on a difference"; exit 1; }; \
	  echo "eco-zero-equiv-fails: caught"
