set netlist $::env(SDC_NETLIST)
set sdc $::env(SDC_FILE)

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_TOP)

# every message of the constraints goes to the log, where the view check counts the
# patterns that found nothing
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts "sdc: messages of $sdc"
puts $messages
if {$failed} {
    puts "sdc: error $error"
}
puts "sdc: read $sdc on $netlist, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
