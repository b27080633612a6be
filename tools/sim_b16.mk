# RELEASE 1.6: THE OPACITY FLOOR IN THE SIMULATOR
# The bench runs of the grade's top on the changed RTL, the locked bench on
# the changed RTL and the changed bench on release 1.5's RTL, and copies of
# the changed RTL with its floor logic broken.
B16_FLOOR_BUILD := $(B16)/sim_floor
B16_FLOOR_DESIGN := designs/dfu_top_1333_rev3.json
B16_FLOOR_LOCKED_DESIGN := designs/dfu_top_1333.json
B16_FLOOR_CHANGES := $(B16_FLOOR_BUILD)/changes.json
# The tests of each bench, run alone, so that a failing case stops no other.
B16_FLOOR_LOCKED_TESTS := basic stalls workload settings tail stale markers main_reset reg_reset both_resets \
  regs pressure backpressure
B16_FLOOR_TESTS := $(B16_FLOOR_LOCKED_TESTS) floor_levels floor_edges
# Runs side by side, each on SIM_THREADS threads.
B16_FLOOR_JOBS ?= 2

# $(call b16_floor_files,RTL_ROOT,TB_ROOT) prints the top's files with the
# RTL and the testbench taken from the given copies.
b16_floor_files = python3 -c "import json, os, sys; design = json.load(open('$(B16_FLOOR_DESIGN)')); \
  names = [name.replace('$(B16)/eco/rtl/', sys.argv[1] + '/').replace('$(B16)/eco/tb/', sys.argv[2] + '/') \
  for name in design['files'] + design['bench']['files']]; \
  print('\n'.join(os.path.abspath(name) for name in names + ['$(B16)/eco/models/asap7_tie_cells.sv']))" $(1) $(2)

# The plusargs of every run that a design description gives, one a line.
b16_floor_plusargs = python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['bench']['plusargs']))"

# $(call b16_floor_runs,RTL_ROOT,TB_ROOT,OUT,PLUSARGS_COMMAND) runs the
# bench once for each line that the command prints, in OUT/NAME with NAME
# the plusargs as the sign-off names its runs (test=stalls,seed=1). Each run
# folder gets plusargs, sim.log and the exit status.
define b16_floor_runs
	rm -rf $(3) && mkdir -p $(3) && $(call b16_floor_files,$(1),$(2)) > $(3)/files.f; \
	$(4) | xargs -d '\n' -P $(B16_FLOOR_JOBS) -I{} sh -c 'run=$$(echo "$$1" | sed "s/^+//; s/ +/,/g"); \
	  mkdir -p $(3)/$$run && echo "$$1" > $(3)/$$run/plusargs; status=0; \
	  $(SIM_RUN) -f $(3)/files.f -v $(RESET_CLOCK_GATE) --top dfu_tb $$1 +period_ns=0.75 > $(3)/$$run/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(3)/$$run/status' _ {}
endef

b16_floor_passed = test "$$(cat $(1)/status)" = 0 && test "$$(tail -1 $(1)/sim.log)" = "BENCH PASS"

# THE CHANGED BENCH ON THE CHANGED RTL
# Every run of the grade's description must pass.
.PHONY: b16-floor-bench
b16-floor-bench: b16-rtl
	@$(call b16_floor_runs,$(abspath $(B16)/eco/rtl),$(abspath $(B16)/eco/tb),$(B16_FLOOR_BUILD)/bench,$(call b16_floor_plusargs,$(B16_FLOOR_DESIGN)))
	@failed=0; for run in $(B16_FLOOR_BUILD)/bench/*/; do run=$${run%/}; \
	  if $(call b16_floor_passed,$$run); then echo "$$(basename $$run): pass"; \
	  else echo "$$(basename $$run): FAIL"; grep -m 5 -E 'BENCH FAIL|^ERROR|^FATAL' $$run/sim.log | sed 's/^/  /'; failed=1; fi; \
	done; test $$failed = 0

# SEEN AND CONFINED
# The locked bench (release 1.5's) on the changed RTL, and the changed bench
# on release 1.5's RTL, must each fail exactly the tests whose cases have a
# record that the floor empties, and the tests that read ID. Every failure
# must be an output beat that the floor changes, with the other model's
# value, or an ID read that gives the other release's value.
$(B16_FLOOR_CHANGES): b16-rtl FORCE
	@mkdir -p $(@D)
	@python3 tests/gen_cases_rev3.py --model $(B16)/eco/model --changes $@ > $(@D)/changes.txt \
	  || { cat $(@D)/changes.txt; exit 1; }

# python3 -c "$$B16_FLOOR_JUDGE" CHANGES SIDE DESIGN_ID BENCH_ID RUN... with
# SIDE the bench's own expectation (locked or floor)
define B16_FLOOR_JUDGE
import json, re, sys

changes = json.load(open(sys.argv[1]))
side, design_id, bench_id = sys.argv[2:5]
test_cases = {"main_reset": "basic", "reg_reset": "basic", "both_resets": "basic", "regs": "basic",
              "backpressure": "tail"}
id_tests = {"regs", "both_resets"}
field = r"tuser (\d) tlast (\d) B (\d+) G (\d+) R (\d+)"
mismatch = re.compile(r"BENCH FAIL rgb beat (\d+) \(.*\): got " + field + ", expected " + field)
id_read = re.compile(r"BENCH FAIL ID[^:]*: register 0[0-3] reads ([0-9a-f]{8}), expected ([0-9a-f]{8})")
summary = re.compile(r"BENCH FAIL test \S+: \d+ errors \(bench \d+, sink 0, scoreboard \d+, register port 0, reset 0\)")


def word(values):
    tuser, tlast, blue, green, red = (int(value) for value in values)
    return tuser << 31 | tlast << 30 | blue << 20 | green << 10 | red


wrong = 0
for run in sys.argv[5:]:
    plusargs = open(run + "/plusargs").read().split()
    tests = [arg[6:] for arg in plusargs if arg.startswith("+test=")][0].split(",")
    cases = [test_cases.get(test, test) for test in tests]
    floored = [case for case in cases if changes[case]["emptied"]]
    unseen = [case for case in floored if not changes[case]["beats"]]
    reads_id = any(test in id_tests for test in tests)
    lines = open(run + "/sim.log").read().splitlines()
    passed = open(run + "/status").read().strip() == "0" and lines[-1:] == ["BENCH PASS"]

    case = None
    pixels = ids = 0
    other = []
    for line in lines:
        loaded = re.match(r"case (\S+): \d+ frames", line)
        if loaded:
            case = loaded.group(1)
            continue
        if line.startswith(("ERROR", "BENCH FAIL watchdog")):
            other.append(line)
            continue
        if not line.startswith("BENCH FAIL"):
            continue
        beat = mismatch.match(line)
        if beat and case in changes and beat.group(1) in changes[case]["beats"]:
            locked, floor = changes[case]["beats"][beat.group(1)]
            own, design = (locked, floor) if side == "locked" else (floor, locked)
            if word(beat.group(7, 8, 9, 10, 11)) == own and word(beat.group(2, 3, 4, 5, 6)) == design:
                pixels += 1
                continue
        read = id_read.match(line)
        if read and read.groups() == (design_id, bench_id):
            ids += 1
            continue
        if summary.match(line):
            continue
        other.append(line)

    name = run.rstrip("/").rsplit("/", 1)[-1]
    if floored or reads_id:
        ok = not passed and not other and not unseen and (pixels > 0) == bool(floored) and (ids > 0) == reads_id
    else:
        ok = passed
    verdict = "fails" if not passed else "passes"
    reason = ", ".join(filter(None, ["%d floor beats (%s)" % (pixels, " ".join(floored)) if floored else "",
                                     "%d ID reads" % ids if reads_id else ""])) or "no case with an emptied record"
    print("%s %s: %s, %s" % ("ok  " if ok else "WRONG", name, verdict, reason))
    for line in other[:5]:
        print("      " + line)
    for case in unseen:
        print("      the floor empties records of %s but changes no output beat" % case)
    wrong += not ok

print("%d of %d runs as required" % (len(sys.argv) - 5 - wrong, len(sys.argv) - 5))
sys.exit(1 if wrong else 0)
endef
export B16_FLOOR_JUDGE

b16_floor_tests = printf '+test=%s +seed=1\n' $(1)

.PHONY: b16-floor-confined b16-floor-confined-fails
b16-floor-confined: b16-rtl b15-rtl $(B16_FLOOR_CHANGES)
	@$(call b16_floor_runs,$(abspath $(B16)/eco/rtl),$(abspath $(B15)/eco/tb),$(B16_FLOOR_BUILD)/locked_bench,$(call b16_floor_tests,$(B16_FLOOR_LOCKED_TESTS)))
	@$(call b16_floor_runs,$(abspath $(B15)/eco/rtl),$(abspath $(B16)/eco/tb),$(B16_FLOOR_BUILD)/release15_rtl,$(call b16_floor_tests,$(B16_FLOOR_TESTS)))
	@echo "locked bench on the changed RTL:"
	@python3 -c "$$B16_FLOOR_JUDGE" $(B16_FLOOR_CHANGES) locked 44465503 44465502 $(B16_FLOOR_BUILD)/locked_bench/*/
	@echo "changed bench on release 1.5's RTL:"
	@python3 -c "$$B16_FLOOR_JUDGE" $(B16_FLOOR_CHANGES) floor 44465502 44465503 $(B16_FLOOR_BUILD)/release15_rtl/*/

# The locked bench on release 1.5's RTL passes every test, and the judgement
# above must refuse those runs as a floor that is not seen.
b16-floor-confined-fails: b15-rtl $(B16_FLOOR_CHANGES)
	@$(call b16_floor_runs,$(abspath $(B15)/eco/rtl),$(abspath $(B15)/eco/tb),$(B16_FLOOR_BUILD)/unchanged,$(call b16_floor_tests,$(B16_FLOOR_LOCKED_TESTS)))
	@for run in $(B16_FLOOR_BUILD)/unchanged/*/; do $(call b16_floor_passed,$$run) \
	  || { echo "$$run: the locked bench fails on release 1.5's RTL"; exit 1; }; done
	@echo "the locked bench passes every test on release 1.5's RTL"
	@if python3 -c "$$B16_FLOOR_JUDGE" $(B16_FLOOR_CHANGES) locked 44465503 44465502 $(B16_FLOOR_BUILD)/unchanged/*/ \
	  > $(B16_FLOOR_BUILD)/unchanged/judgement.txt; then cat $(B16_FLOOR_BUILD)/unchanged/judgement.txt; \
	  echo "release 1.5's RTL was taken for the changed one"; exit 1; fi
	@tail -1 $(B16_FLOOR_BUILD)/unchanged/judgement.txt
	@echo "the judgement refused release 1.5's RTL as the changed one, as it must"

# FLOOR MUTANTS
# Copies of the changed RTL, each with one term of the floor logic broken.
# The changed bench must fail on each: the floor tests first, then, for a
# copy that passes them, every run of the grade's description. steps_dividing
# cannot be caught, because the step count reaches 7 only while dividing
# (a start clears it and it holds at 10 after step 9); it is run and
# reported all the same.
B16_FLOOR_MUTANT_BUILD := $(B16_FLOOR_BUILD)/mutants
B16_FLOOR_MUTANTS := zero_never_set zero_never_cleared zero_start_only zero_bit_one zero_field_blue \
  steps_seven_only steps_late_only steps_six steps_bit_two steps_dividing \
  floor_no_zero floor_no_bit floor_no_steps floor_bit_one floor_field_red \
  field_red_kept field_green_kept field_blue_kept field_a_kept
B16_FLOOR_EQUIVALENT := steps_dividing

# python3 -c "$$B16_FLOOR_MUTATE" NAME FILE
define B16_FLOOR_MUTATE
import sys

zero = "floor_zero <= divide_start || (floor_zero && !quotient[3][0]);"
steps = "floor_steps = step[3] || (step[2] && step[1] && step[0] && dividing);"
floor = "floor = floor_steps && floor_zero && !quotient[3][0];"
take = "!difference[k][24] && !floor};"
mutants = {
    "zero_never_set": (zero, "floor_zero <= floor_zero && !quotient[3][0];"),
    "zero_never_cleared": (zero, "floor_zero <= divide_start || floor_zero;"),
    "zero_start_only": (zero, "floor_zero <= divide_start;"),
    "zero_bit_one": (zero, "floor_zero <= divide_start || (floor_zero && !quotient[3][1]);"),
    "zero_field_blue": (zero, "floor_zero <= divide_start || (floor_zero && !quotient[2][0]);"),
    "steps_seven_only": (steps, "floor_steps = step[2] && step[1] && step[0] && dividing;"),
    "steps_late_only": (steps, "floor_steps = step[3];"),
    "steps_six": (steps, "floor_steps = step[3] || (step[2] && step[1] && !step[0] && dividing);"),
    "steps_bit_two": (steps, "floor_steps = step[2] || (step[2] && step[1] && step[0] && dividing);"),
    "steps_dividing": (steps, "floor_steps = step[3] || (step[2] && step[1] && step[0]);"),
    "floor_no_zero": (floor, "floor = floor_steps && !quotient[3][0];"),
    "floor_no_bit": (floor, "floor = floor_steps && floor_zero;"),
    "floor_no_steps": (floor, "floor = floor_zero && !quotient[3][0];"),
    "floor_bit_one": (floor, "floor = floor_steps && floor_zero && !quotient[3][1];"),
    "floor_field_red": (floor, "floor = floor_steps && floor_zero && !quotient[0][0];"),
    "field_red_kept": (take, "!difference[k][24] && !(floor && k != 0)};"),
    "field_green_kept": (take, "!difference[k][24] && !(floor && k != 1)};"),
    "field_blue_kept": (take, "!difference[k][24] && !(floor && k != 2)};"),
    "field_a_kept": (take, "!difference[k][24] && !(floor && k != 3)};"),
}
name, path = sys.argv[1:3]
if name not in mutants:
    sys.exit("no mutant %s" % name)
old, new = mutants[name]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("%s: '%s' is not in %s once" % (name, old, path))
open(path, "w").write(text.replace(old, new))
endef
export B16_FLOOR_MUTATE

# A run that stopped before the bench loaded a case (a copy that does not
# build) is no catch.
B16_FLOOR_QUICK := +test=floor_levels,floor_edges +seed=1

$(B16_FLOOR_MUTANT_BUILD)/%/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(B16)/eco/rtl $(@D)/rtl
	@python3 -c "$$B16_FLOOR_MUTATE" $* $(@D)/rtl/part/dfu_part_normalize.sv
	@diff $(B16)/eco/rtl/part/dfu_part_normalize.sv $(@D)/rtl/part/dfu_part_normalize.sv > $(@D)/change.diff || true
	@$(call b16_floor_runs,$(abspath $(@D)/rtl),$(abspath $(B16)/eco/tb),$(@D)/floor,printf '%s\n' '$(B16_FLOOR_QUICK)')
	@if $(call b16_floor_passed,$(@D)/floor/*); then \
	  $(call b16_floor_runs,$(abspath $(@D)/rtl),$(abspath $(B16)/eco/tb),$(@D)/all,$(call b16_floor_plusargs,$(B16_FLOOR_DESIGN))); fi
	@verdict=survived; for run in $(@D)/floor/*/ $(@D)/all/*/; do run=$${run%/}; test -f $$run/status || continue; \
	  if $(call b16_floor_passed,$$run); then continue; fi; \
	  if grep -q '^case ' $$run/sim.log; then \
	    verdict="caught by $$(basename $$run): $$(grep -m 1 -E 'BENCH FAIL|^ERROR' $$run/sim.log)"; \
	  else verdict="no verdict, $$(basename $$run) stopped before a case"; fi; break; \
	done; echo "$$verdict" > $@

.PHONY: b16-floor-mutants
b16-floor-mutants: b16-floor-bench
	+@$(MAKE) --no-print-directory -j $(B16_FLOOR_JOBS) B16_FLOOR_JOBS=1 \
	  $(foreach name,$(B16_FLOOR_MUTANTS),$(B16_FLOOR_MUTANT_BUILD)/$(name)/verdict)
	@wrong=0; for name in $(B16_FLOOR_MUTANTS); do verdict=$$(cat $(B16_FLOOR_MUTANT_BUILD)/$$name/verdict); \
	  case " $(B16_FLOOR_EQUIVALENT) " in *" $$name "*) kind="(cannot be caught)";; *) kind="";; esac; \
	  echo "$$name $$kind: $$verdict" | cut -c 1-200; \
	  case "$$verdict" in caught*) ;; *) test -n "$$kind" || wrong=$$((wrong + 1));; esac; \
	done; echo "$$wrong mutants that can be caught were not"; test $$wrong = 0
