# Counts the router's markers on the filled layout, without routing.
detailed_route -check_only -output_drc $out/final_drc.rpt
