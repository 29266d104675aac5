# PARENT TRIAL
# A parent of one copy of the block routes a few ports of every pin layer to its own pins,
# through the abstract's obstructions, with OpenROAD's router.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARENT_LEF)
read_verilog $::env(PARENT_NETLIST)
link_design views_parent

initialize_floorplan -die_area {0 0 300 420} -core_area {5 5 295 415} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_dte -location $::env(PARENT_ORIGIN) -orientation R0 -status FIRM
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7

global_route
detailed_route -output_drc $::env(PARENT_DIR)/drc.rpt

# RESULT
set block [ord::get_db_block]
set nets 0
set routed 0
foreach iterm [[$block findInst u_dte] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set markers [llength [regexp -all -inline -line {^violation type} [read [open $::env(PARENT_DIR)/drc.rpt]]]]
puts "parent: $routed of $nets nets to the block routed, $markers router markers"
if {!$nets || $routed != $nets || $markers} {
    exit 1
}
