# Router and repair settings of the top's own from global placement on,
# kept in the database for the later stages

# Timing-driven placement and setup repair spend the slack beyond the target
# on area and power. With the target alone, the top's repair buffers stood on
# paths with a median of about 250 ps to spare, and in three pairs of layout
# trials that differed only in this setting the top drew 0.1 to 0.6 mW less
# with it.
set_opt_config -spend_slack 1
