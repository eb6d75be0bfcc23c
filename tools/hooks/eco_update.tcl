# the start takes on the edited netlist; cells that still serve stay where they are
update_netlist $::env(BUILD)/eco_target.v
