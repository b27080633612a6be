# Evens out the register tree before the macros hang on it. Only the router
# has this step; without the hook the tree stays as built.
repair_clock_tree -max_skew $clock_skew_aim -judge_by skew
