# Wire estimates from the kit's extraction rules
#
# With the platform's layer values alone, estimates after global routing put
# the top's long clock branches some 40 ps later at the fast corner than
# extraction does, and hold repair padded paths that extraction found met
# (u_link_stage2.link_data[5]: -21.2 ps estimated, +21.4 ps with the rules).
# laypnr's estimates follow the rules once they are set.
set_extraction_rules_file $::env(RCX_RULES)
