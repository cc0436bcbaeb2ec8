# the router's rule check again, fillers in place
detailed_route -check_only -output_drc $reports/final_drc.rpt
