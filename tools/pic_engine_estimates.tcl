# wire estimates from the clock tree on follow the extraction rules that
# sign-off extracts with. The layer values alone put the column branches
# 11 to 42 ps later than extraction, and the band 14 to 20
set_extraction_rules_file -flow $::env(RCX_RULES)
