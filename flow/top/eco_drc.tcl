# ROUTER'S RULE CHECK OF A CHANGED TOP
# The router's own rules over the whole changed database, which routes
# nothing; sign-off's deck checks sampled windows only.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_OUT)/6_final.odb
detailed_route -check_only -output_drc $::env(ECO_OUT)/check_drc.rpt -verbose 1
