# Routing the leaves widens the skew that the tree was built to. The routed tree is evened out over every
# sink, SRAM clock pins included, and rerouted and extracted round by round; a bound of 18 ps at SS keeps
# the spread within the 30 ps aim at FF too.
repair_clock_tree -max_skew 18 -extract_args "-ext_model_file $::env(RCX_RULES)"
