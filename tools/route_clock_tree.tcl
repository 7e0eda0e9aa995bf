# Routing the leaves widens the skew that the tree was built to. The routed tree is evened out to the aim
# over every sink, SRAM clock pins included, and rerouted and extracted round by round.
repair_clock_tree -max_skew 25 -extract_args "-ext_model_file $::env(RCX_RULES)"
