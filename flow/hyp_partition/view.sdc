# Hypothesis partition, timing view constraints

# Write the views from the func mode with scan_en left free, so that they
# carry its setup and hold arcs. The top holds scan_en low in every mode but
# shift, and times it there through these arcs.
set mode func
source constraints/hyp_partition.sdc
unset_case_analysis [get_ports scan_en]
