# Workload power of a sign-off run by unit and by kind, from the inputs of sign-off's own power analysis.
#   SIGNOFF_DIR=build/signoff/dalry_eca RUN=014 TABLE=signoff/reports/power-014.txt \
#     openroad -threads 4 -exit -no_init scripts/power_table.tcl

set unit_names {u_tx_history u_coarse_correlator u_drift_tracker u_interpolator u_rx_decimator u_tx_decimator
    u_rx_fifo u_afe_capture u_sequencer u_csr u_apb_slave resets spares}
set reset_synchronizers {u_core_reset u_rx_reset u_apb_reset u_apb_core_reset u_core_up_apb u_rx_reset_core u_rx_reset_catch}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_table: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "power_table: no such file or empty: $path" }
    return $path
}

proc read_text {path} {
    set file [open [need_file $path]]
    set text [read $file]
    close $file
    return $text
}

proc plain {name} { string map {\\ {}} $name }

proc mw {watts} {
    set text [format %.2f [expr {$watts * 1e3}]]
    if {$text eq "-0.00"} { return 0.00 }
    return $text
}

proc count {number} {
    set text [format %.0f $number]
    while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
    return $text
}

proc percent {part whole} { format %.1f%% [expr {100.0 * $part / $whole}] }

set signoff [file normalize [need SIGNOFF_DIR]]
source [file join [file dirname [info script]] checkout_path.tcl]
set run [need RUN]
set table_path [file normalize [need TABLE]]

# Inputs of sign-off's power script
# Its paths are re-rooted on SIGNOFF_DIR, so that a copy of the folder is read from the copy.
set power_script $signoff/power/power.tcl
set script [read_text $power_script]
foreach variable {here odb spef annotate} {
    if {![regexp "set ::so::$variable \"(\[^\"\]*)\"" $script -> value]} {
        error "power_table: $power_script sets no ::so::$variable"
    }
    set given($variable) $value
}
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> given(libs)]} {
    error "power_table: $power_script sets no ::so::libs"
}
set given_root [file dirname $given(here)]
proc relocate {path} {
    if {[string first "$::given_root/" $path] == 0} {
        return $::signoff/[string range $path [string length $::given_root/] end]
    }
    return $path
}
set libraries {}
foreach library $given(libs) { lappend libraries [need_file [relocate $library]] }
set odb_path [need_file [relocate $given(odb)]]
set spef_path [need_file [relocate $given(spef)]]
# FILL_SPEF, where given, replaces sign-off's parasitics with parasitics that count the fill as grounded metal,
# which sign-off's extraction cannot see. The table then differs from sign-off's figures by the fill's share, and
# those differences are reported, not judged.
set fill_spef [expr {[info exists ::env(FILL_SPEF)] ? $::env(FILL_SPEF) : ""}]
if {$fill_spef ne ""} { set spef_path [need_file $fill_spef] }
set ports_path [need_file [relocate $given(here)]/ports.sdc]
set activity_path [need_file [relocate $given(annotate)]]

# Sign-off's figures
set report [read_text $signoff/report.json]
foreach figure {power_mw leakage_power_mw macro_power_mw sequential_power_mw clock_power_mw combinational_power_mw
                workload_ns} {
    if {![regexp "\"$figure\": (\[-+0-9.eE\]+)" $report -> value]} { error "power_table: report.json has no $figure" }
    set expected($figure) $value
}

# Workload run
set run_log [read_text $signoff/activity/run.log]
if {![regexp -line {^BENCH PASS$} $run_log]} { error "power_table: run.log: the workload did not pass" }
set clock_ports {}
foreach {- port period clock_cycles} [regexp -all -inline -line {^SIGNOFF clock (\S+) ([0-9.]+) ([0-9]+)$} $run_log] {
    lappend clock_ports $port
    set clock_period($port) $period
    if {$port eq "clk_core"} { set cycles $clock_cycles }
}
if {![info exists cycles]} { error "power_table: run.log gives no clk_core cycle count" }
if {![regexp -line {^FIGURE pass_cycles ([0-9]+)$} $run_log -> bench_pass_cycles]} {
    error "power_table: run.log gives no pass length"
}
set sweeps [regexp -all -inline -line {^(.+): sweep matches the model \(.*start frame at edge ([0-9]+),.*$} $run_log]
set pass_timings [regexp -all -inline -line \
                      {^pass timing at phase ([0-9]+): ([0-9]+) and ([0-9]+) cycles from START to TRACK$} $run_log]
if {![llength $sweeps] || ![llength $pass_timings]} { error "power_table: run.log reports no sweep or no pass timing" }

# Load as sign-off does
foreach library $libraries { read_liberty $library }
read_db $odb_path
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_path] 1]
read_spef $spef_path
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_path
namespace eval ::so {}
source $activity_path
set scene [sta::cmd_scene]

# Every pin annotated by the workload
set pin_count 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
    set name [plain [get_full_name $instance]]
    set sta_instance($name) $instance
    set pins($name) {}
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pin_count
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[lindex [get_property $pin activity] 2] ne "user" || ![info exists ::so::activity($key)]} {
            lappend unannotated $key
            continue
        }
        lappend pins($name) [list [get_property $pin lib_pin_name] $pin $key]
    }
}
if {[llength $unannotated]} {
    error "power_table: [llength $unannotated] of $pin_count pins have no activity from the workload,\
        e.g. [lrange $unannotated 0 2]"
}

proc activity {key} {
    if {![info exists ::so::activity($key)]} { error "power_table: no activity for $key" }
    return $::so::activity($key)
}

proc duty {key} { lindex [activity $key] 1 }

proc density {key} { lindex [activity $key] 0 }

proc power_of {names} {
    set result {}
    foreach name $names {
        dict set result $name [lrange [sta::instance_power $::sta_instance($name) $::scene] 0 2]
    }
    return $result
}

proc dynamic {figures} { expr {[lindex $figures 0] + [lindex $figures 1]} }

# silence gives pins no toggles at their own probability, restore gives them back the workload's activity
proc silence {pin_list} {
    foreach {pin key} $pin_list { sta::set_power_pin_activity $pin 0 [duty $key] }
}

proc restore {pin_list} {
    foreach {pin key} $pin_list { sta::set_power_pin_activity $pin {*}[activity $key] }
}

proc pins_where {names test} {
    set result {}
    foreach name $names {
        foreach entry $::pins($name) {
            lassign $entry lib_pin pin key
            if {[apply [list {lib_pin name} $test] $lib_pin $name]} { lappend result $pin $key }
        }
    }
    return $result
}

set tolerance [expr {$fill_spef eq "" ? 0.005 : 1.0}]
set failures {}
proc judge {label value reference} {
    set difference [expr {$reference == 0 ? ($value == 0 ? 0.0 : 1.0) : abs($value - $reference) / abs($reference)}]
    if {$difference > $::tolerance} {
        lappend ::failures "$label: [format %.4f $value] against sign-off's [format %.4f $reference]"
    }
    return [format %.3f%% [expr {100.0 * $difference}]]
}

# Baseline
set baseline [power_of [array names sta_instance]]
set total 0.0
set total_leakage 0.0
dict for {name figures} $baseline {
    set total [expr {$total + [::tcl::mathop::+ {*}$figures]}]
    set total_leakage [expr {$total_leakage + [lindex $figures 2]}]
}
set total_difference [judge "total power, mW" [expr {$total * 1e3}] $expected(power_mw)]

# Connectivity from the database
set block [ord::get_db_block]
foreach odb_instance [$block getInsts] {
    set name [plain [$odb_instance getName]]
    set master [$odb_instance getMaster]
    set master_name($name) [$master getName]
    set block_master($name) [$master isBlock]
    if {![info exists has_output($master_name($name))]} {
        set has_output($master_name($name)) 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { set has_output($master_name($name)) 1 }
        }
    }
    set outputs($name) {}
    set inputs($name) {}
    foreach iterm [$odb_instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set net_name [$net getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend outputs($name) $net_name
            set driver($net_name) $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads($net_name) $name $pin
            lappend inputs($name) $pin $net_name
        }
    }
}

proc lib_cell_of {name} {
    set master $::master_name($name)
    if {![info exists ::lib_cell($master)]} {
        set ::lib_cell($master) [lindex [get_lib_cells -quiet */$master] 0]
        if {$::lib_cell($master) eq ""} { error "power_table: no Liberty cell $master" }
    }
    return $::lib_cell($master)
}

proc lib_pin_property {name pin property} {
    set master $::master_name($name)
    if {![info exists ::lib_pin_fact($master,$pin,$property)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set ::lib_pin_fact($master,$pin,$property) [expr {$lib_pin ne "" && [get_property $lib_pin $property]}]
    }
    return $::lib_pin_fact($master,$pin,$property)
}

foreach instance [all_registers -cells] { set register([plain [get_full_name $instance]]) 1 }

proc unit_of_name {name} {
    # Spare cells and their ties drive nothing, so no vote would reach them
    if {[string match spare_* $name]} { return spares }
    set top [lindex [split $name .] 0]
    if {$top eq $name} { return "" }
    if {$top in $::reset_synchronizers} { return resets }
    if {$top in $::unit_names} { return $top }
    error "power_table: $name belongs to $top, which no unit lists"
}

# Clock trees
# Traced from each clock port through buffers and inverters; a clock gate starts a group of its own unit.
# Antenna diodes on the clock nets have no output and stay with the other logic, as in sign-off's grouping.
proc trace_clock {net group} {
    if {![info exists ::loads($net)]} return
    set ::clock_net($net) $group
    foreach {name pin} $::loads($net) {
        if {!$::has_output($::master_name($name))} continue
        set lib_cell [lib_cell_of $name]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set ::clock_cell($name) $group
            foreach output $::outputs($name) { trace_clock $output $group }
        } elseif {$::block_master($name) || [info exists ::register($name)]} {
            if {!$::block_master($name) && ![lib_pin_property $name $pin is_register_clock]} {
                error "power_table: clock net $net reaches $name at $pin, which is no clock pin"
            }
            set ::clock_sink($name) $group
        } elseif {[lib_pin_property $name $pin is_clock] && [llength $::outputs($name)] == 1} {
            set unit [unit_of_name $name]
            if {$unit eq ""} { error "power_table: clock gate $name belongs to no unit" }
            set gated [list [lindex $group 0] gated $unit]
            set ::clock_cell($name) $gated
            set ::clock_gate($name) $gated
            trace_clock [lindex $::outputs($name) 0] $gated
        } else {
            error "power_table: clock net $net reaches $name ($::master_name($name)), which is no buffer, gate,\
                register or macro"
        }
    }
}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "power_table: no clock port $port" }
    trace_clock [[$bterm getNet] getName] [list $port trunk]
}
foreach name [array names register] {
    if {![info exists clock_sink($name)]} { error "power_table: register $name is on no traced clock" }
}

# Kinds and units
foreach name [array names sta_instance] {
    if {[info exists clock_cell($name)]} {
        set kind($name) clock
    } elseif {$block_master($name)} {
        set kind($name) macro
    } elseif {[info exists register($name)]} {
        set kind($name) register
    } else {
        set kind($name) other
    }
    if {$kind($name) ne "clock" || [info exists clock_gate($name)]} {
        set unit [unit_of_name $name]
        if {$unit ne ""} { set unit_of($name) $unit }
    }
}

# Cells without a unit's name take the unit whose pins they drive, by a vote over pins in rounds outward from the
# named cells; a reset pin votes for the resets. Cells that drive no named cell then take the unit of their
# drivers.
set reset_pins {RESET_B SET_B}
proc walk {frontier neighbours} {
    while {[llength $frontier]} {
        array unset votes
        foreach name $frontier {
            foreach {other vote} [$neighbours $name] {
                if {$::kind($other) ne "clock" && ![info exists ::unit_of($other)]} { dict incr votes($other) $vote }
            }
        }
        set frontier {}
        foreach other [array names votes] {
            set best ""
            foreach unit $::unit_names {
                if {[dict exists $votes($other) $unit]
                    && ($best eq "" || [dict get $votes($other) $unit] > [dict get $votes($other) $best])} {
                    set best $unit
                }
            }
            set ::unit_of($other) $best
            lappend frontier $other
        }
    }
}

proc drivers_of {name} {
    set result {}
    foreach {pin net} $::inputs($name) {
        if {[info exists ::clock_net($net)] || ![info exists ::driver($net)]} continue
        lappend result $::driver($net) [expr {$pin in $::reset_pins ? "resets" : $::unit_of($name)}]
    }
    return $result
}

proc loads_of {name} {
    set result {}
    foreach net $::outputs($name) {
        if {[info exists ::clock_net($net)] || ![info exists ::loads($net)]} continue
        foreach {other pin} $::loads($net) { lappend result $other $::unit_of($name) }
    }
    return $result
}

walk [array names unit_of] drivers_of
walk [array names unit_of] loads_of
set unattributed 0.0
foreach name [array names kind] {
    if {$kind($name) ne "clock" && ![info exists unit_of($name)]} {
        set unattributed [expr {$unattributed + [dynamic [dict get $baseline $name]]}]
        set unit_of($name) none
    }
}
if {abs($unattributed) >= 5e-6} { error "power_table: cells that reach no unit draw [mw $unattributed] mW" }

# Kinds against sign-off's grouping
foreach group {macro clock register other} {
    set kind_total($group) 0.0
    set kind_leakage($group) 0.0
}
dict for {name figures} $baseline {
    set kind_total($kind($name)) [expr {$kind_total($kind($name)) + [::tcl::mathop::+ {*}$figures]}]
    set kind_leakage($kind($name)) [expr {$kind_leakage($kind($name)) + [lindex $figures 2]}]
}
foreach {group label figure} {macro "SRAM macros" macro_power_mw clock "clock network" clock_power_mw
                              register registers sequential_power_mw other "other logic" combinational_power_mw} {
    set kind_difference($group) [judge "$label, mW" [expr {$kind_total($group) * 1e3}] $expected($figure)]
}

# SRAM ports
# Each port's pins in turn get no toggles. Every internal power term of the analysis is one pin's toggle rate
# times an energy and the probability of a when condition, so the two ports add up to the macro exactly.
set macros {}
foreach unit $unit_names {
    foreach name [lsort [array names kind]] {
        if {$kind($name) eq "macro" && $unit_of($name) eq $unit} { lappend macros $name }
    }
}
foreach {port other} {A B B A} {
    set silenced [pins_where $macros "string match ${other}_* \$lib_pin"]
    silence $silenced
    dict for {name figures} [power_of $macros] { set port_power($name,$port) [dynamic $figures] }
    restore $silenced
    set silenced [pins_where $macros "expr {\$lib_pin eq \"${port}_CLK\"}"]
    silence $silenced
    dict for {name figures} [power_of $macros] {
        set clock_pin_power($name,$port) [expr {[dynamic [dict get $baseline $name]] - [dynamic $figures]}]
    }
    restore $silenced
}
foreach name $macros {
    set residual [expr {[dynamic [dict get $baseline $name]] - $port_power($name,A) - $port_power($name,B)}]
    if {abs($residual) > 1e-9} { lappend failures "$name: ports A and B leave [format %.3g $residual] W" }
}

# Clock pin energy by state of MEN, WEN and REN, from the macros' Liberty
proc clock_states {library port} {
    set text [read_text $library]
    if {![regexp -indices "pin\\(${port}_CLK\\)" $text start]} { error "power_table: $library has no ${port}_CLK" }
    set text [string range $text [lindex $start 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $text end]} { set text [string range $text 0 [lindex $end 0]] }
    set states {}
    foreach group [lrange [split [string map {internal_power \x01} $text] \x01] 1 end] {
        if {![regexp {when\s*:\s*"([^"]*)"} $group -> when]} continue
        foreach edge {rise fall} {
            if {![regexp "${edge}_power\\(\"scalar\"\\)\[^(\]*\\((\[^)\]*)\\)" $group -> energy($edge)]} {
                error "power_table: $library: no scalar $edge energy for ${port}_CLK when $when"
            }
        }
        lappend states [string map [list " " "" ${port}_ ""] $when] [expr {$energy(rise) + $energy(fall)}]
    }
    if {[llength $states] != 16} { error "power_table: $library: not eight states on ${port}_CLK" }
    return $states
}

foreach library [lrange $libraries 1 end] {
    if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $library] -> macro_cell]} {
        error "power_table: no cell in $library"
    }
    set macro_library($macro_cell) $library
}

# The analysis weighs each state by the product of the pins' probabilities, as if they were independent. At the
# real rates a write is a cycle with MEN and WEN set and a read one with MEN and REN set. In both wrappers WEN and
# REN are never set together, and each is either held (no toggles) or set only with MEN, so the rate of MEN with
# one of them is the smaller of the two probabilities.
set clock_deviation 0.0
foreach name $macros {
    set master $master_name($name)
    if {![info exists macro_library($master)]} { error "power_table: no Liberty read for $master" }
    foreach port {A B} {
        if {![info exists ::so::activity($name.${port}_CLK)]} continue
        set edges [expr {[density $name.${port}_CLK] / 2.0}]
        foreach enable {MEN WEN REN} { set probability($enable) [duty $name.${port}_$enable] }
        foreach enable {WEN REN} {
            if {[density $name.${port}_$enable] > 0 && $probability($enable) > $probability(MEN) + 1e-4} {
                error "power_table: $name port $port toggles $enable outside MEN"
            }
            set with_men($enable) [expr {min($probability(MEN), $probability($enable))}]
        }
        if {$with_men(WEN) + $with_men(REN) > $probability(MEN) + 1e-4} {
            error "power_table: $name port $port sets WEN and REN together"
        }
        set real_probability(MEN&WEN&!REN) $with_men(WEN)
        set real_probability(MEN&!WEN&REN) $with_men(REN)
        set real_probability(MEN&!WEN&!REN) [expr {$probability(MEN) - $with_men(WEN) - $with_men(REN)}]
        set real_probability(!MEN&WEN&!REN) [expr {$probability(WEN) - $with_men(WEN)}]
        set real_probability(!MEN&!WEN&REN) [expr {$probability(REN) - $with_men(REN)}]
        set real_probability(!MEN&!WEN&!REN) [expr {1.0 - $probability(MEN) - $real_probability(!MEN&WEN&!REN)
                                                    - $real_probability(!MEN&!WEN&REN)}]
        foreach state_kind {write read other} {
            foreach figure {analysis real} { set state_power($name,$port,$state_kind,$figure) 0.0 }
        }
        foreach {state energy} [clock_states $macro_library($master) $port] {
            set weight 1.0
            foreach literal [split $state &] {
                set enable [string trimleft $literal !]
                set weight [expr {$weight * ([string match !* $literal] ? 1.0 - $probability($enable)
                                                                         : $probability($enable))}]
            }
            set real_weight [expr {[info exists real_probability($state)] ? $real_probability($state) : 0.0}]
            set state_kind other
            if {$state eq "MEN&WEN&!REN"} { set state_kind write }
            if {$state eq "MEN&!WEN&REN"} { set state_kind read }
            foreach {figure value} [list analysis $weight real $real_weight] {
                set state_power($name,$port,$state_kind,$figure) \
                    [expr {$state_power($name,$port,$state_kind,$figure) + $energy * 1e-12 * $edges * $value}]
            }
            set state_energy($master,$state) $energy
            set state_weight($name,$port,$state) $weight
        }
        foreach figure {analysis real} {
            set clock_states_power($name,$port,$figure) 0.0
            foreach state_kind {write read other} {
                set clock_states_power($name,$port,$figure) \
                    [expr {$clock_states_power($name,$port,$figure) + $state_power($name,$port,$state_kind,$figure)}]
            }
        }
        set liberty_clock $clock_states_power($name,$port,analysis)
        set deviation [expr {abs($liberty_clock - $clock_pin_power($name,$port)) / $clock_pin_power($name,$port)}]
        if {$deviation > $clock_deviation} { set clock_deviation $deviation }
        if {$deviation > 1e-3} {
            lappend failures "$name ${port}_CLK: [format %.4g $clock_pin_power($name,$port)] W in the analysis,\
                [format %.4g $liberty_clock] W from the Liberty's states"
        }
        set access($name,$port,write) $with_men(WEN)
        set access($name,$port,read) $with_men(REN)
    }
}

# Register clock pins
# Every other pin of each register gets no toggles; what is left of its internal power is its clock pin's.
set register_names [array names register]
set other_register_pins [pins_where $register_names {expr {![lib_pin_property $name $lib_pin is_register_clock]}}]
silence $other_register_pins
dict for {name figures} [power_of $register_names] {
    set register_clock_pin($name) [lindex $figures 0]
    if {[lindex $figures 1] != 0} { lappend failures "$name: switching power left with its outputs silent" }
}

# Liberty group without a when condition: D and Q at probabilities that meet none of the clock pin's D and Q
# states
set data_pins [pins_where $register_names {expr {$lib_pin in {D Q}}}]
foreach {pin key} $data_pins { sta::set_power_pin_activity $pin 0 [expr {[string match *.D $key] ? 1.0 : 0.0}] }
set state_free 0.0
dict for {name figures} [power_of $register_names] { set state_free [expr {$state_free + [lindex $figures 0]}] }
restore $other_register_pins

# Only D and Q silent
silence $data_pins
set data_silent 0.0
dict for {name figures} [power_of $register_names] { set data_silent [expr {$data_silent + [lindex $figures 0]}] }
restore $data_pins

# Everything restored
set again 0.0
dict for {name figures} [power_of [array names sta_instance]] {
    set again [expr {$again + [::tcl::mathop::+ {*}$figures]}]
}
if {abs($again - $total) > 1e-9} {
    lappend failures "total after the recomputations differs by [format %.3g [expr {$again - $total}]] W"
}

# Sums by unit and by tree
foreach unit [concat $unit_names none] {
    foreach figure {registers gated clock_free clock_gated rest_free rest_gated other other_cells} {
        set by_unit($unit,$figure) 0.0
    }
}
foreach name [array names kind] {
    set figures [dict get $baseline $name]
    switch $kind($name) {
        register {
            set unit $unit_of($name)
            set clock_kind [expr {[lindex $clock_sink($name) 1] eq "trunk" ? "free" : "gated"}]
            set by_unit($unit,registers) [expr {$by_unit($unit,registers) + 1}]
            if {$clock_kind eq "gated"} { set by_unit($unit,gated) [expr {$by_unit($unit,gated) + 1}] }
            set by_unit($unit,clock_$clock_kind) [expr {$by_unit($unit,clock_$clock_kind) + $register_clock_pin($name)}]
            set by_unit($unit,rest_$clock_kind) \
                [expr {$by_unit($unit,rest_$clock_kind) + [dynamic $figures] - $register_clock_pin($name)}]
        }
        other {
            set unit $unit_of($name)
            set by_unit($unit,other) [expr {$by_unit($unit,other) + [dynamic $figures]}]
            if {[dynamic $figures] != 0 && ($has_output($master_name($name)) || $unit eq "none")} {
                set by_unit($unit,other_cells) [expr {$by_unit($unit,other_cells) + 1}]
            }
        }
        clock {
            set group $clock_cell($name)
            foreach figure {power buffers inverters gates} {
                if {![info exists tree($group,$figure)]} { set tree($group,$figure) 0.0 }
            }
            set tree($group,power) [expr {$tree($group,power) + [dynamic $figures]}]
            if {[info exists clock_gate($name)]} {
                set cell_kind gates
            } elseif {[get_property [lib_cell_of $name] is_inverter]} {
                set cell_kind inverters
            } else {
                set cell_kind buffers
            }
            set tree($group,$cell_kind) [expr {$tree($group,$cell_kind) + 1}]
        }
    }
}
foreach name [array names clock_sink] {
    set group $clock_sink($name)
    if {![info exists tree($group,sinks)]} { set tree($group,sinks) 0 }
    incr tree($group,sinks)
}

# Workload phases
# From the static probabilities of the sequencer's state register (IDLE 0, FILL 1, SWEEP 2, ALIGN 3, TRACK 4)
# and the correlator's pass control. SWEEP is the correlator waiting for a frame, its passes, the unload after
# the last pass and one cycle of sweep_done, so ALIGN is what is left of states 2 and 3.
proc register_output {pattern} {
    set found [lsearch -all -inline -glob [array names ::register] $pattern]
    if {[llength $found] != 1} { error "power_table: [llength $found] registers match $pattern" }
    return [lindex $found 0].Q
}
set marks {
    state0 {u_sequencer.current\[0\]$*} state1 {u_sequencer.current\[1\]$*} state2 {u_sequencer.current\[2\]$*}
    valid {u_tx_history.valid_address$*} pending {u_coarse_correlator.pending$*}
    in_pass {u_coarse_correlator.in_pass$*} tail {u_coarse_correlator.tail$*}
    done {u_coarse_correlator.sweep_done$*} accumulate {u_coarse_correlator.accumulate$*}
}
foreach {mark pattern} $marks {
    set mark_net($mark) [register_output $pattern]
    set mark_cycles($mark) [expr {[duty $mark_net($mark)] * $cycles}]
}
set phase(TRACK) $mark_cycles(state2)
set phase(ALIGN) [expr {$mark_cycles(state1) - $mark_cycles(pending) - $mark_cycles(in_pass) - $mark_cycles(tail)
                        - $mark_cycles(done)}]
set phase(SWEEP) [expr {$mark_cycles(state1) - $phase(ALIGN)}]
set phase(FILL) [expr {$mark_cycles(state0) - $phase(ALIGN)}]
set phase(IDLE) [expr {$cycles - $phase(TRACK) - $phase(SWEEP) - $phase(ALIGN) - $phase(FILL)}]
foreach state {IDLE FILL SWEEP ALIGN TRACK} {
    if {$phase($state) < -0.5} { lappend failures "phase $state comes out at [format %.1f $phase($state)] cycles" }
}

# Against run.log
# A full sweep covers lags 0 to 1,023 in passes of one lag per lane, and a pass accumulates 256 decimated
# samples.
set lag_count 1024
set samples_per_pass 256
set lanes [llength [lsearch -all -glob [array names clock_gate] u_coarse_correlator.lanes*]]
if {$lanes == 0} { error "power_table: no correlator lane gates found" }
set log_passes 0
set log_sweeps 0
set first_start $cycles
foreach {- label start} $sweeps {
    if {[regexp {([0-9]+) passes$} $label -> passes]} {
    } elseif {[string match "full sweep*" $label]} {
        set passes [expr {($lag_count + $lanes - 1) / $lanes}]
    } else {
        error "power_table: run.log: no pass count for the sweep \"$label\""
    }
    incr log_passes $passes
    incr log_sweeps
    if {$start < $first_start} { set first_start $start }
}
set sweep_entries [expr {round([density $mark_net(state1)] * $expected(workload_ns) * 1e-9 / 2.0)}]
if {$sweep_entries != $log_sweeps} {
    lappend failures "run.log has $log_sweeps sweeps, the state register enters SWEEP $sweep_entries times"
}
# The pass length is that of the correlator's own in_pass register. The bench halves the difference of two
# START-to-TRACK times, each with an APB crossing of its own length, so its figure may lie one cycle off (1,087
# at 7.407 ns for passes of 1,088 cycles).
set pass_cycles [expr {round($mark_cycles(in_pass) / double(max($log_passes, 1)))}]
if {abs($pass_cycles - $bench_pass_cycles) > 1} {
    lappend failures "the bench gives passes of $bench_pass_cycles cycles, in_pass $pass_cycles"
}
if {abs($mark_cycles(in_pass) - $log_passes * $pass_cycles) > 2} {
    lappend failures "run.log has $log_passes passes, in_pass [format %.1f $mark_cycles(in_pass)] cycles, not a whole\
        number of passes"
}
set to_track {}
foreach {- - one three} $pass_timings {
    lappend to_track [expr {$one - $pass_cycles}] [expr {$three - 3 * $pass_cycles}]
}
if {abs($mark_cycles(accumulate) - $log_passes * $samples_per_pass) > 2} {
    lappend failures "accumulate [format %.1f $mark_cycles(accumulate)] cycles, not $samples_per_pass for each of\
        $log_passes passes"
}
set outside [expr {$cycles - $first_start - $log_passes * $pass_cycles - $phase(TRACK)}]
set outside_per_sweep [expr {$outside / $log_sweeps}]
set log_overhead [expr {[::tcl::mathop::+ {*}$to_track] / double([llength $to_track])}]
if {abs($outside_per_sweep - $log_overhead) > 16} {
    lappend failures "[format %.1f $outside_per_sweep] cycles per sweep outside passes and TRACK, run.log's START\
        to TRACK less the passes [format %.1f $log_overhead]"
}

# Table
set rule [string repeat - 108]
set lines {}
lappend lines "Workload power of run $run by unit and by kind, written by scripts/power_table.tcl (make power-table)"
lappend lines "from the sign-off folder of run $run, [checkout_path $signoff]."
lappend lines "It loads what power/power.tcl loads, in the same way:"
foreach path [concat $libraries [list $odb_path $spef_path $ports_path $activity_path]] { lappend lines "  [checkout_path $path]" }
lappend lines "The workload is [count $cycles] clk_core cycles at [format %.3f $clock_period(clk_core)] ns,\
    [format %.3f $expected(workload_ns)] ns in all (activity/run.log, report.json)."
lappend lines ""
lappend lines "Power is internal plus switching power at the typical corner, in mW. A cell's switching power is that"
lappend lines "of the net it drives. Leakage is given once, in section 5. Units are the top-level instances, and"
lappend lines "resets are the reset synchronizers of the top level. Cells without a unit's name (synthesized logic,"
lappend lines "repair, hold and port buffers, lockup latches) count with the unit whose pins they drive, and the"
lappend lines "buffers of the reset trees with resets. spares are the spare cells and their ties (spare_*), whose"
lappend lines "flops' clock pins hang on the clk_core tree."
lappend lines ""
lappend lines [format "%-44s %9s %13s %11s" "Kind, with its leakage" mW "sign-off mW" difference]
lappend lines $rule
foreach {group label figure} {macro "SRAM macros" macro_power_mw register "registers" sequential_power_mw
                              clock "clock trees and clock gates" clock_power_mw
                              other "other logic" combinational_power_mw} {
    lappend lines [format "%-44s %9s %13s %11s" $label [mw $kind_total($group)] [format %.2f $expected($figure)] \
        $kind_difference($group)]
}
lappend lines $rule
lappend lines [format "%-44s %9s %13s %11s" total [mw $total] [format %.2f $expected(power_mw)] $total_difference]
lappend lines [format "%-44s %9s %13s" "of which leakage" [mw $total_leakage] [format %.2f $expected(leakage_power_mw)]]
lappend lines ""

# SRAM macros
lappend lines "1. SRAM reads and writes by macro"
lappend lines ""
lappend lines "Port A of a two-port bank writes and port B reads. The single-port macro does both on port A."
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s %8s %8s  | %10s %10s" "" writes reads write read total write read]
lappend lines [format "%-36s %8s %8s %8s %8s %8s  | %10s %10s" macro /cycle /cycle "" "" "" "real rate" "real rate"]
lappend lines $rule
set sram_sum [dict create write 0.0 read 0.0 all 0.0 write_real 0.0 read_real 0.0]
foreach name $macros {
    set all [dynamic [dict get $baseline $name]]
    if {[info exists access($name,B,read)]} {
        set writes $access($name,A,write)
        set reads $access($name,B,read)
        set write $port_power($name,A)
        set read $port_power($name,B)
        set write_real [expr {$write - $clock_pin_power($name,A) + $clock_states_power($name,A,real)}]
        set read_real [expr {$read - $clock_pin_power($name,B) + $clock_states_power($name,B,real)}]
        if {![info exists bank]} { set bank $name }
    } else {
        set writes $access($name,A,write)
        set reads $access($name,A,read)
        set write $state_power($name,A,write,analysis)
        set read $state_power($name,A,read,analysis)
        set write_real $state_power($name,A,write,real)
        set read_real $state_power($name,A,read,real)
        set single $name
        set single_rest [expr {$all - $write - $read}]
        set single_rest_real [expr {$single_rest - $state_power($name,A,other,analysis)
                                    + $state_power($name,A,other,real)}]
    }
    lappend lines [format "%-36s %8.4f %8.4f %8s %8s %8s  | %10s %10s" [regsub {\.u_sram\.u_macro$|\.macro$} $name {}] \
        $writes $reads [mw $write] [mw $read] [mw $all] [mw $write_real] [mw $read_real]]
    foreach figure {write read all write_real read_real} {
        dict set sram_sum $figure [expr {[dict get $sram_sum $figure] + [set $figure]}]
    }
}
lappend lines $rule
dict with sram_sum {
    lappend lines [format "%-36s %8s %8s %8s %8s %8s  | %10s %10s" total "" "" [mw $write] [mw $read] [mw $all] \
        [mw $write_real] [mw $read_real]]
    set sram_real [expr {$write_real + $read_real + $single_rest_real}]
}
set bank_master $master_name($bank)
lappend lines ""
lappend lines "Writes and reads per cycle are the rates of MEN with WEN and of MEN with REN. The write and read columns"
lappend lines "hold every pin of their port (clock, enables, address, data and mask), the read port with the"
lappend lines "switching of its outputs. For the single-port macro they hold only its clock pin's write and read"
lappend lines [format "states, and its other pins' %.4f mW are in the total alone." [expr {$single_rest * 1e3}]]
lappend lines ""
lappend lines "The clock pin's energy per cycle depends on the state of MEN, WEN and REN, with these Liberty values:"
foreach {master state label} [list $bank_master MEN&WEN&!REN "write (MEN WEN)" $bank_master MEN&!WEN&REN \
                                  "read (MEN REN)" $bank_master !MEN&WEN&!REN "WEN alone"] {
    lappend lines [format "  %-22s %7.3f pJ" $label $state_energy($master,$state)]
}
lappend lines "The analysis weighs each state by the product of the three pins' probabilities, as if the pins"
if {[density $bank.A_WEN] == 0 && [duty $bank.A_WEN] > 0.999} {
    lappend lines "were independent. A bank's port A holds WEN high and selects a write by MEN alone, high in 1/8 of"
    lappend lines [format "cycles, so the write state gets %.5f (%.4f x %.4f x %.4f), its real rate, and the state with WEN" \
        $state_weight($bank,A,MEN&WEN&!REN) [duty $bank.A_MEN] [duty $bank.A_WEN] [expr {1.0 - [duty $bank.A_REN]}]]
    lappend lines [format "alone, which occurs in every other cycle, %.4f. For %s the clock pin of port A thus draws" \
        $state_weight($bank,A,!MEN&WEN&!REN) [regsub {\.u_sram\.u_macro$} $bank {}]]
    lappend lines [format "%.3f mW, of which the writes at their real rate of %.4f per cycle take %.3f mW." \
        [expr {$clock_pin_power($bank,A) * 1e3}] [duty $bank.A_MEN] [expr {$state_power($bank,A,write,real) * 1e3}]]
} else {
    lappend lines "were independent. One enable drives both MEN and WEN of a bank's port A, high in 1/8 of cycles, so"
    lappend lines [format "the write state gets %.5f (%.4f x %.4f x %.4f), about 1/64, and the state with WEN alone," \
        $state_weight($bank,A,MEN&WEN&!REN) [duty $bank.A_MEN] [duty $bank.A_WEN] [expr {1.0 - [duty $bank.A_REN]}]]
    lappend lines [format "which never occurs, %.4f. For %s the clock pin of port A thus draws %.3f mW," \
        $state_weight($bank,A,!MEN&WEN&!REN) [regsub {\.u_sram\.u_macro$} $bank {}] \
        [expr {$clock_pin_power($bank,A) * 1e3}]]
    lappend lines [format "where the Liberty's energy per write at the real rate of %.4f writes per cycle gives %.3f mW." \
        [duty $bank.A_WEN] [expr {$state_power($bank,A,write,real) * 1e3}]]
}
lappend lines "The real-rate columns replace each clock pin's part in this way, with a write in every cycle with MEN"
lappend lines "and WEN set and a read in every cycle with MEN and REN set. In both wrappers WEN and REN are never set"
if {[density $bank.B_REN] == 0 && [duty $bank.B_REN] > 0.999} {
    lappend lines "together. The two-port banks hold REN high and select a read by MEN alone, so for their reads the"
    lappend lines "analysis's product is exact. Each macro's clock pin power from the Liberty's states, weighed as the"
} else {
    lappend lines "together. The two-port banks set MEN and REN together, so for their reads the analysis's product is"
    lappend lines "exact only where they read in every cycle. Each macro's clock pin power from the Liberty's states, weighed as the"
}
lappend lines [format "analysis does, matches the analysis's within %.4f%%." [expr {100.0 * $clock_deviation}]]
lappend lines [format "At the real rates the SRAM macros draw %.2f mW instead of %.2f mW, and the block %.2f mW." \
    [expr {$sram_real * 1e3}] [expr {[dict get $sram_sum all] * 1e3}] \
    [expr {($total + $sram_real - [dict get $sram_sum all]) * 1e3}]]
lappend lines ""

# Registers
lappend lines "2. Register clock pins, on a free-running clock and behind a clock gate"
lappend lines ""
lappend lines [format "%-24s %9s %8s  | %-19s  | %-19s  | %9s" "" registers "behind" "    clock pins" "       rest" total]
lappend lines [format "%-24s %9s %8s  | %9s %9s  | %9s %9s  |" unit "" "a gate" free gated free gated]
lappend lines $rule
set register_sum [dict create registers 0 gated 0 clock_free 0.0 clock_gated 0.0 rest_free 0.0 rest_gated 0.0]
foreach unit [concat $unit_names none] {
    if {$by_unit($unit,registers) == 0} continue
    set unit_total 0.0
    foreach figure {clock_free clock_gated rest_free rest_gated} {
        set unit_total [expr {$unit_total + $by_unit($unit,$figure)}]
    }
    lappend lines [format "%-24s %9s %8s  | %9s %9s  | %9s %9s  | %9s" $unit [count $by_unit($unit,registers)] \
        [count $by_unit($unit,gated)] [mw $by_unit($unit,clock_free)] [mw $by_unit($unit,clock_gated)] \
        [mw $by_unit($unit,rest_free)] [mw $by_unit($unit,rest_gated)] [mw $unit_total]]
    dict for {figure value} $register_sum { dict set register_sum $figure [expr {$value + $by_unit($unit,$figure)}] }
}
lappend lines $rule
dict with register_sum {
    set register_clock [expr {$clock_free + $clock_gated}]
    set register_total [expr {$register_clock + $rest_free + $rest_gated}]
    lappend lines [format "%-24s %9s %8s  | %9s %9s  | %9s %9s  | %9s" total [count $registers] [count $gated] \
        [mw $clock_free] [mw $clock_gated] [mw $rest_free] [mw $rest_gated] [mw $register_total]]
}
lappend lines ""
lappend lines "A register's clock pin part is what its internal power comes to when every other pin of it (D, Q,"
lappend lines "scan and reset pins) gets no toggles at its own probability. The rest holds those pins and the"
lappend lines "switching of the nets the registers drive. Each internal power term of the analysis is one pin's"
lappend lines "toggle rate times an energy and the probability of a when condition, so the split is exact within"
lappend lines "the analysis. The Liberty books the energy of a clock edge that changes Q on Q, so such edges are in"
lappend lines [format "the rest. With only D and Q silent, the clock pins come to %.2f mW, %.2f mW of it the scan and" \
    [expr {$data_silent * 1e3}] [expr {($data_silent - $register_clock) * 1e3}]]
lappend lines "reset pins'."
lappend lines [format "Of the clock pins' %.2f mW, %.2f mW is the Liberty's clock pin group without a when condition," \
    [expr {$register_clock * 1e3}] [expr {$state_free * 1e3}]]
lappend lines "which the analysis adds at every edge besides the groups for D equal to Q. Those it weighs by"
lappend lines "P(D)P(Q) and P(!D)P(!Q), as if D and Q were independent. The clock nets the registers load are"
lappend lines "counted with the clock trees."
lappend lines ""

# Clock trees
lappend lines "3. Clock trees and clock gates by group"
lappend lines ""
lappend lines [format "%-46s %8s %10s %8s %8s %10s" group buffers inverters gates sinks mW]
lappend lines $rule
set tree_total 0.0
foreach port $clock_ports {
    set groups [list [list $port trunk]]
    foreach unit $unit_names {
        if {[info exists tree([list $port gated $unit],power)]} { lappend groups [list $port gated $unit] }
    }
    foreach group $groups {
        foreach figure {power buffers inverters gates sinks} {
            if {![info exists tree($group,$figure)]} { set tree($group,$figure) 0 }
        }
        if {[lindex $group 1] eq "trunk"} {
            set label "$port [expr {[llength $groups] > 1 ? "trunk" : "tree"}]"
        } else {
            set label "$port gated, [lindex $group 2]"
        }
        lappend lines [format "%-46s %8s %10s %8s %8s %10s" $label [count $tree($group,buffers)] \
            [count $tree($group,inverters)] [count $tree($group,gates)] [count $tree($group,sinks)] \
            [mw $tree($group,power)]]
        set tree_total [expr {$tree_total + $tree($group,power)}]
    }
}
lappend lines $rule
lappend lines [format "%-46s %48s" total [mw $tree_total]]
lappend lines ""
lappend lines "Groups are traced in the database from the clock ports and the gates' outputs through buffers and"
lappend lines "inverters. The trunk holds every clk_core buffer ahead of the gates, and a gated group the gates of"
lappend lines "its unit with the buffers behind them. Sinks are register and SRAM clock pins, an SRAM counted once."
lappend lines ""

# Other logic
lappend lines "4. Other logic by unit"
lappend lines ""
lappend lines [format "%-46s %8s %10s" unit cells mW]
lappend lines $rule
set other_total 0.0
set other_cells 0
foreach unit [concat $unit_names none] {
    if {$unit eq "none" && $by_unit(none,other_cells) == 0} continue
    set label [expr {$unit eq "none" ? "antenna diodes on clock nets" : $unit}]
    lappend lines [format "%-46s %8s %10s" $label [count $by_unit($unit,other_cells)] [mw $by_unit($unit,other)]]
    set other_total [expr {$other_total + $by_unit($unit,other)}]
    incr other_cells [expr {int($by_unit($unit,other_cells))}]
}
lappend lines $rule
lappend lines [format "%-46s %8s %10s" total [count $other_cells] [mw $other_total]]
lappend lines ""
lappend lines "Cells are those with an output and dynamic power. Ties and fill draw leakage only, and an antenna"
lappend lines "diode's small internal power is in its unit's figure but not its count. Diodes on clock nets drive"
lappend lines "nothing and reach no unit."
lappend lines ""

# Leakage
lappend lines "5. Leakage"
lappend lines ""
foreach {group label} {macro "SRAM macros" register registers clock "clock trees and clock gates" other "other logic"} {
    lappend lines [format "%-46s %19.4f" $label [expr {$kind_leakage($group) * 1e3}]]
}
lappend lines $rule
lappend lines [format "%-46s %19.4f" total [expr {$total_leakage * 1e3}]]
lappend lines ""
set table_total [expr {[dict get $sram_sum all] + $register_total + $tree_total + $other_total + $total_leakage}]
set table_difference [judge "table total, mW" [expr {$table_total * 1e3}] $expected(power_mw)]
lappend lines [format "Sections 1 to 5 add up to %.2f mW against sign-off's power_mw of %.2f mW, %s apart." \
    [expr {$table_total * 1e3}] $expected(power_mw) $table_difference]
lappend lines ""

# Phases
lappend lines "6. Workload phases"
lappend lines ""
lappend lines [format "%-8s %-62s %10s %9s" state "marked by" cycles share]
lappend lines $rule
foreach {state label} [list IDLE "the rest of the run" \
                            FILL "u_sequencer.current\[0\] less ALIGN" \
                            SWEEP "u_sequencer.current\[1\] less ALIGN" \
                            ALIGN "current\[1\] less pending, in_pass, tail, sweep_done" \
                            TRACK "u_sequencer.current\[2\]"] {
    lappend lines [format "%-8s %-62s %10s %9s" $state $label [count $phase($state)] [percent $phase($state) $cycles]]
}
lappend lines $rule
lappend lines [format "%-8s %-62s %10s" total "clk_core cycles" [count $cycles]]
lappend lines ""
lappend lines "Each figure is the register output's static probability in activity.tcl times the clk_core cycles."
lappend lines "The correlator's registers are u_coarse_correlator.pending, in_pass, tail and sweep_done, which"
lappend lines [format "together hold SWEEP. Its passes take %s cycles (in_pass, %.2f passes of %d; the bench's figure is %d)," \
    [count $mark_cycles(in_pass)] [expr {$mark_cycles(in_pass) / $pass_cycles}] $pass_cycles $bench_pass_cycles]
lappend lines [format "in %s of which" [count $mark_cycles(accumulate)]]
lappend lines "the lanes accumulate a decimated sample (u_coarse_correlator.accumulate). The bank address stage's"
lappend lines [format "valid bit (u_tx_history.valid_address), which follows TRACK one edge later, is high for %s cycles." \
    [count $mark_cycles(valid)]]
lappend lines ""
lappend lines [format "run.log reports %d sweeps, and the state register enters SWEEP %d times. Their %d passes make" \
    $log_sweeps $sweep_entries $log_passes]
lappend lines [format "%s cycles at %d each. From the first pass (edge %s) to the end of the run, %.0f cycles are" \
    [count [expr {$log_passes * $pass_cycles}]] $pass_cycles [count $first_start] $outside]
lappend lines [format "neither passes nor TRACK, %.1f for each sweep, spent waiting for a frame, unloading the last" \
    $outside_per_sweep]
lappend lines [format "pass, in ALIGN and in FILL. run.log's START to TRACK times of the %d short sweeps exceed their" \
    [llength $to_track]]
lappend lines [format "passes by %d to %d cycles (mean %.1f)." [::tcl::mathfunc::min {*}$to_track] \
    [::tcl::mathfunc::max {*}$to_track] $log_overhead]

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "power_table: [llength $failures] checks failed, $table_path not written"
}
if {$fill_spef ne ""} {
    if {$total_difference eq "0.000%"} { error "power_table: the fill's parasitics change no power" }
    lappend lines "" "Parasitics: [checkout_path $fill_spef], with the fill counted as grounded metal, in place of sign-off's.\
        The total differs from sign-off's by $total_difference."
}
file mkdir [file dirname $table_path]
set file [open $table_path w]
puts $file [join $lines \n]
close $file
puts "power_table: PASS, $table_path: [format %.2f [expr {$table_total * 1e3}]] mW against sign-off's\
    [format %.2f $expected(power_mw)] mW ($table_difference)"
