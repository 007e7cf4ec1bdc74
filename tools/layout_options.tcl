# Options of the place-and-route tool that are its own, under the names that the stage scripts
# use. flow/common.tcl sources this file in every stage, from FLOW_TOOL_OPTIONS, which tools.mk
# sets. A tool without such an option gives an empty list here, or its own spelling of it.

# Hold repair pads only the ends that miss the hold margin, and keeps nothing in hand at the ends
# that meet it.
set hold_missed_only_option {-hold_missed_only}

# Setup repair on routed wires changes only the cells of failing paths, where the tool would
# otherwise size every cell for slack once any end fails.
set setup_failing_only_option {-few_cells}
