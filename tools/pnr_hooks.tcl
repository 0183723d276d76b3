# Router hooks for the layout stages
# The stages in flow/ keep to OpenROAD's commands and call these procedures
# by their job where they need one of laypnr's own commands. common.tcl
# sources this file from PNR_HOOKS, which tools.mk sets.

# Hold a net's wire to a greatest length in microns
# laypnr's set_net_routing -max_length routes such nets first and lets them
# give way last, in global and detailed routing alike.
proc limit_net_length {net_name length} {
  set_net_routing -max_length $length [get_nets $net_name]
}

# Repair setup on the failing paths alone
# laypnr's repair_timing ends by sizing all cells together whenever an end
# fails, most of them on paths that met; -few_cells keeps it to the cells
# of the failing paths.
proc repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap -few_cells
}
