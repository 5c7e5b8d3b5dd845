proc fail {message} {
    puts "FLAT ERROR $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
    return $path
}

proc number {value} {
    if {![string is double -strict $value]} { fail "no slack figure ($value)" }
    return [format %.3f $value]
}

proc slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    return [number [get_property [lindex $paths 0] slack]]
}

set partitions {u_ring0 u_ring1 u_ring2 u_ring3}
set worst_paths 5

# Liberty by corner, as the sign-off configurations give it
set kit_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner_libs [dict create \
    slow_1p08V_125C_aged [list build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib build/grade/${sram}_slow_1p08V_125C_aged.lib] \
    typ_1p20V_25C [list $kit_lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_lib/${sram}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_lib/${sram}_fast_1p32V_m55C.lib]]
set mode_sdc [dict create func flow/brc_core/func.sdc shift flow/brc_core/shift.sdc]

# INPUTS
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {![dict exists $mode_sdc $mode]} { fail "mode $mode is none of [dict keys $mode_sdc]" }
if {![dict exists $corner_libs $corner]} { fail "corner $corner is none of [dict keys $corner_libs]" }
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set ring_netlist [input_file [setting FLAT_RING_NETLIST]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]
set ring_spef [input_file [setting FLAT_RING_SPEF]]
set sdc [input_file [dict get $mode_sdc $mode]]
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]

# DESIGN
foreach lib [dict get $corner_libs $corner] {
    if {[catch {read_liberty [input_file $lib]} message]} { fail "cannot read $lib: $message" }
}
if {[catch {
    read_verilog $top_netlist
    read_verilog $ring_netlist
    link_design brc_core
} message]} { fail "cannot link brc_core: $message" }
foreach name $partitions {
    set instance [get_cells -quiet $name]
    if {![llength $instance] || [get_property $instance ref_name] ne "ring_engine"} {
        fail "$name is not an instance of ring_engine in $top_netlist"
    }
}

# PARASITICS
if {[catch {
    read_spef $top_spef
    foreach name $partitions { read_spef -path $name $ring_spef }
} message]} { fail "cannot read the parasitics: $message" }
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
    fail "unparsed parasitic annotation report: $annotation"
}
if {$count && [llength [split [string trim $names] "\n"]] != $count} { fail "unparsed list of $count unannotated drivers" }
# A driver with no load, such as an unread input port, needs no parasitics.
set unannotated {}
foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        fail "unannotated driver $name is neither a port nor a pin"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed parasitic annotation report: $annotation"
}
if {$partial} {
    puts $annotation
    fail "$partial drivers reach loads that their parasitics leave out"
}

# CONSTRAINTS
# Without a built tree (placed netlists) the clocks stay ideal, as the SDC leaves them.
set ::clock_tree_built [expr {!$ideal}]
if {[catch {source $sdc} message]} { fail "cannot read $sdc: $message" }

# PARTITION RESET EXCEPTIONS
# The partition's own constraints make its rst_n false into every register but its reset stage, and into its
# clock gates' enables, since only the stage times the release (assertion reset_released_by_stage). The top's
# SDC does not carry them, so they are set on each copy here, as the partition was signed off with them.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "lib_pin_name == GATE"]
foreach name $partitions {
    set reset_pin [get_pins -quiet $name/rst_n]
    if {![llength $reset_pin]} { fail "$name has no rst_n pin" }
    set released {}
    foreach register [all_registers] {
        set register_name [get_full_name $register]
        if {[string match "$name/*" $register_name] && ![string match "$name/reset_stage*" $register_name]} {
            lappend released $register
        }
    }
    set enables {}
    foreach pin $gate_enables {
        if {[string match "$name/*" [get_full_name $pin]]} { lappend enables $pin }
    }
    if {![llength $released] || ![llength $enables]} { fail "$name has no registers or clock gates behind rst_n" }
    set_false_path -through $reset_pin -to $released
    set_false_path -through $reset_pin -to $enables
    puts "reset exceptions: $name, [llength $released] registers and [llength $enables] clock gate enables"
}

# REPORTS
puts "flat timing: mode $mode, corner $corner, [expr {$ideal ? "ideal" : "propagated"}] clocks"
puts "netlists $top_netlist $ring_netlist"
puts "parasitics $top_spef, $ring_spef for [join $partitions {, }]"
report_checks -path_delay max -group_path_count $worst_paths -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count $worst_paths -format full_clock_expanded -fields {slew cap} -digits 3

# Paths across each partition's edge, in and out
set crossings {}
foreach name $partitions {
    set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { fail "$name has no boundary pins in the flat netlist" }
    foreach {side pins} [list in $inputs out $outputs] {
        puts "\nWorst setup path $side through $name"
        report_checks -path_delay max -through $pins -format full_clock_expanded -digits 3
        lappend crossings [list $name $side [slack max -through $pins] [slack min -through $pins]]
    }
}

set setup_wns [number [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold_wns [number [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set setup_tns [number [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [number [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Fixed form, in ns: mode, corner, setup WNS, hold WNS, setup TNS, hold TNS
puts ""
foreach crossing $crossings {
    lassign $crossing name side setup hold
    puts "FLAT_CROSSING $mode $corner $name $side $setup $hold"
}
puts "FLAT $mode $corner $setup_wns $hold_wns $setup_tns $hold_tns"
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT FAIL $mode $corner: negative slack"
    exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
