# ==============================================================================
# check_clock_tree.tcl
# Core clock skew, insertion and macro leaf skew
# ==============================================================================

set corner      $::env(CLOCK_CORNER)
set database    $::env(CLOCK_DB)
set parasitics  $::env(CLOCK_PARASITICS)
set sdc_files   $::env(CLOCK_SDC)
set skew_limit      0.6
set insertion_limit 3.5
set leaf_limit      0.15

set misses 0
proc miss {message} {
    global misses
    puts "clock-tree: MISS $message"
    incr misses
}
proc stop {message} {
    puts "clock-tree: FAIL, $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
switch $corner {
    slow_1p08V_125C {
        set libraries [list \
            $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $root/views/tdc_interp_slow.lib]
    }
    fast_1p32V_m40C {
        set libraries [list \
            $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
            $root/views/tdc_interp_fast.lib]
    }
    typ_1p20V_25C {
        set libraries [list \
            $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
            $root/views/tdc_interp_typ.lib]
    }
    default {
        stop "unknown corner $corner"
    }
}
foreach library $libraries {
    if {![file exists $library]} {
        stop "no Liberty $library"
    }
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
if {![file exists $database]} {
    stop "no database $database"
}
read_db $database

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
if {[llength [get_clocks -quiet core_clk]] != 1} {
    stop "no clock core_clk in $sdc_files"
}

# The tree's own delays are measured, so the SDC's OCV derates are taken off
unset_timing_derate
set_propagated_clock [all_clocks]

if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clock-tree: note, placement estimate of the wires, not extracted parasitics"
} else {
    if {![file exists $parasitics]} {
        stop "no parasitics $parasitics"
    }
    read_spef $parasitics
}

# ------------------------------------------------------------------------------
# Sinks of core_clk
# ------------------------------------------------------------------------------
set clock [get_clocks core_clk]
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || $value > 1e6} {
        return ""
    }
    return $value
}

# all_registers ignores case analysis, so a clock pin counts only where the
# timer propagates core_clk alone to it
set sinks {}
set other_clock 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set clocks [get_full_name [get_property $pin clocks]]
    if {$clocks ne "core_clk"} {
        incr other_clock
        continue
    }
    lappend sinks [get_full_name $pin] register
}
set register_count [expr {[llength $sinks] / 2}]
puts "clock-tree: $corner $other_clock register clock pins left out, on another clock in this mode"

set macro_count 0
foreach inst [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins [get_full_name $inst]/$port]
        set clocks [get_full_name [get_property $pin clocks]]
        if {$clocks eq "core_clk" && [arrival $pin] ne ""} {
            lappend sinks [get_full_name $pin] macro
            incr macro_count
        }
    }
}
set interp_pins [get_pins -quiet u_interp/clk]
if {[llength $interp_pins] != 1} {
    stop "no interpolator clock pin u_interp/clk"
}
lappend sinks u_interp/clk interpolator

if {$register_count < 1000} {
    stop "only $register_count register clock pins on core_clk"
}
if {$macro_count != 10} {
    stop "$macro_count macro clock pins on core_clk, the plan gives ten"
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------
set earliest 1e9
set latest  -1e9
foreach {name kind} $sinks {
    set value [arrival [get_pins $name]]
    if {$value eq ""} {
        miss "$name ($kind) has no core_clk arrival"
        continue
    }
    if {$value < $earliest} {
        set earliest $value
        set earliest_pin "$name ($kind)"
    }
    if {$value > $latest} {
        set latest $value
        set latest_pin "$name ($kind)"
    }
}
if {$latest < 0} {
    stop "no sink has an arrival"
}
set skew [expr {$latest - $earliest}]
puts [format "clock-tree: %-16s sinks %5d registers, %2d macro pins, interpolator" \
          $corner $register_count $macro_count]
puts [format "clock-tree: %-16s earliest %.3f ns at %s" $corner $earliest $earliest_pin]
puts [format "clock-tree: %-16s latest   %.3f ns at %s" $corner $latest $latest_pin]
puts [format "clock-tree: %-16s skew     %.3f ns (limit %.2f), insertion %.3f ns (limit %.2f)" \
          $corner $skew $skew_limit $latest $insertion_limit]
if {$skew > $skew_limit} {
    miss [format "%s skew %.3f ns over %.2f ns" $corner $skew $skew_limit]
}
if {$latest > $insertion_limit} {
    miss [format "%s insertion %.3f ns over %.2f ns" $corner $latest $insertion_limit]
}

# ------------------------------------------------------------------------------
# Macro read ports against their read registers
# ------------------------------------------------------------------------------
# Read data may pass hold buffers on its way to the register, so the trace
# follows single-input cells to the first register D pin.
foreach pin [all_registers -data_pins] {
    set ::register_data([get_full_name $pin]) 1
}
proc read_register {net} {
    set seen {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[info exists ::register_data([get_full_name $pin])]} {
                    return [list [get_full_name $cell] [get_full_name $pin]]
                }
                set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
                set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                    set out_net [get_nets -quiet -of_objects $outputs]
                    if {$out_net ne "" && [lsearch -exact $seen [get_full_name $out_net]] < 0} {
                        lappend seen [get_full_name $out_net]
                        lappend next $out_net
                    }
                }
            }
        }
        set front $next
    }
    return {}
}

# The RTL loads port B straight into rd_data (hit buffer) or b_word (FIFO).
# Any other register first on a B_DOUT bit means logic in front of it, which
# the leaf budget does not cover, and the check stops.
set read_ports {
    hb_bank0  u_core.u_hit_buffer.hb_bank0.u_macro  core_clk  u_core.u_hit_buffer.rd_data*
    hb_bank1  u_core.u_hit_buffer.hb_bank1.u_macro  core_clk  u_core.u_hit_buffer.rd_data*
    hb_bank2  u_core.u_hit_buffer.hb_bank2.u_macro  core_clk  u_core.u_hit_buffer.rd_data*
    hb_bank3  u_core.u_hit_buffer.hb_bank3.u_macro  core_clk  u_core.u_hit_buffer.rd_data*
    rf_bank0  u_core.u_ro_fifo.rf_bank0.u_macro     ro_clk    u_core.u_ro_fifo.b_word*
    rf_bank1  u_core.u_ro_fifo.rf_bank1.u_macro     ro_clk    u_core.u_ro_fifo.b_word*
}

foreach {bank macro bank_clock register_name} $read_ports {
    set clock_pin [get_pins -quiet $macro/B_CLK]
    if {[llength $clock_pin] != 1} {
        stop "no clock pin $macro/B_CLK"
    }
    set clocks [lmap item [get_property $clock_pin clocks] {get_full_name $item}]
    if {$clocks ne $bank_clock} {
        stop "$macro/B_CLK is on {$clocks}, not $bank_clock alone"
    }
    set macro_arrival [arrival $clock_pin]
    if {$macro_arrival eq ""} {
        stop "$macro/B_CLK has no $bank_clock arrival"
    }

    set worst 0.0
    set worst_pin ""
    set found 0
    for {set bit 0} {$bit < 32} {incr bit} {
        set data_pin [get_pins -quiet "$macro/B_DOUT\[$bit\]"]
        if {[llength $data_pin] != 1} {
            stop "no pin $macro/B_DOUT\[$bit\]"
        }
        set net [get_nets -quiet -of_objects $data_pin]
        if {$net eq ""} {
            stop "$macro/B_DOUT\[$bit\] is not connected"
        }
        set register [read_register $net]
        if {$register eq ""} {
            stop "$macro/B_DOUT\[$bit\] reaches no register"
        }
        set register_cell [lindex $register 0]
        if {![string match $register_name $register_cell]} {
            stop "$macro/B_DOUT\[$bit\] reaches $register_cell, not a read register ($register_name)"
        }
        set register_clock [get_pins -quiet -of_objects [get_cells $register_cell] -filter "is_clock"]
        if {[llength $register_clock] != 1} {
            stop "no clock pin on $register_cell"
        }
        set clocks [lmap item [get_property $register_clock clocks] {get_full_name $item}]
        if {$clocks ne $bank_clock} {
            miss "$register_cell is clocked by {$clocks}, not $bank_clock alone"
            continue
        }
        set value [arrival $register_clock]
        if {$value eq ""} {
            miss "$register_cell has no $bank_clock arrival"
            continue
        }
        incr found
        set difference [expr {abs($value - $macro_arrival)}]
        if {$difference >= $worst} {
            set worst $difference
            set worst_pin [get_full_name $register_clock]
        }
    }
    puts [format "clock-tree: %-16s %s B_CLK %.3f ns, %2d read registers, worst %.3f ns at %s (limit %.2f)" \
              $corner $bank $macro_arrival $found $worst $worst_pin $leaf_limit]
    if {$found != 32} {
        miss "$bank has $found read registers, not 32"
    }
    if {$worst > $leaf_limit} {
        miss [format "%s %s leaf skew %.3f ns over %.2f ns" $corner $bank $worst $leaf_limit]
    }
}
puts [format "clock-tree: %-16s A_CLK write ports have no read budget and are judged by sign-off's setup and hold at the macro pins" \
          $corner]

# ------------------------------------------------------------------------------
# Clock slew, only where the SDC limits it
# ------------------------------------------------------------------------------
set slew_limit ""
foreach sdc $sdc_files {
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
            set slew_limit $value
        }
    }
    close $handle
}
if {$slew_limit eq ""} {
    puts "clock-tree: $corner clock slew not measured, because no SDC sets max_transition -clock_path"
} else {
    set worst_slew 0.0
    set worst_slew_pin ""
    set counted 0
    foreach db_net [sta::find_all_clk_nets] {
        set net [get_nets -quiet [$db_net getName]]
        if {$net eq ""} {
            set net [get_nets -quiet [string map {[ \\[ ] \\]} [$db_net getName]]]
        }
        if {$net eq ""} {
            stop "clock net [$db_net getName] not found by the timer"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} {
                continue
            }
            incr counted
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
    }
    puts [format "clock-tree: %-16s clock slew worst %.3f ns at %s over %d pins (limit %s)" \
              $corner $worst_slew $worst_slew_pin $counted $slew_limit]
    if {$counted == 0} {
        stop "no clock-tree pin has a slew"
    }
    if {$worst_slew > $slew_limit} {
        miss [format "%s clock slew %.3f ns at %s over %s ns" $corner $worst_slew $worst_slew_pin $slew_limit]
    }
}

if {$misses > 0} {
    puts "clock-tree: FAIL, $misses misses at $corner"
    exit 1
}
puts "clock-tree: PASS at $corner"
exit 0
