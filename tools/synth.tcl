lassign $argv history_depth out
file mkdir $out

# libraries
set ref $env(PDK_ROOT)/sky130A/libs.ref
set hd $ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_lef -tech $hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $hd/lef/sky130_fd_sc_hd.lef $ref/sky130_sram_macros/lef/$sram.lef

# cells left out
# scan flops come in after the floorplan, and an enable flop would become a sedfxtp there,
# which is slower than a multiplexer in front of an sdfxtp
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit names
# With SYNTH_UNIT_NAMES set, every cell takes the instance path of its unit in
# its name, so that placement can hold whole units to their bands. Logic is
# still optimised across the unit borders, and the netlist is written flat.
set unit_names [expr {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)}]
if {$unit_names} {
  set_keep_hierarchy -all -across
  # the banks AND their read registers with the group select beside the
  # macros, and the output stage starts at its own registers, so neither may
  # lend logic to the read bus between them
  set_keep_hierarchy event_buffer output_stage
}

# sources
set sources [lsort [glob rtl/*.sv]]
set sources [concat rtl/crb_pkg.sv [lsearch -all -inline -not -exact $sources rtl/crb_pkg.sv]]
read_rtl -top cathode_readout -parameter HISTORY_DEPTH=$history_depth $sources
link_design

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc
set_dont_touch [get_cells -hierarchical *gate_cell]

# build
set_thread_count 8
synthesize -stages $out/stages

# results
if {$unit_names} {
  write_netlist -flat -paths $out/cathode_readout.v
} else {
  write_netlist $out/cathode_readout.v
}
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/setup.rpt
report_check_types > $out/limits.rpt
report_estimate > $out/estimate.rpt
write_register_record -flat $out/registers.tsv

# size, with macros, buffers and ties counted apart as sign-off does
set cells 0
set macros 0
set buffers 0
set ties 0
set usage [open $out/cells.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count name] || $name eq "cells"} continue
  if {![regsub {^sky130_fd_sc_hd__} $name {} name]} {
    incr macros $count
    continue
  }
  incr cells $count
  if {[regexp {^(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $name]} { incr buffers $count }
  if {[regexp {^conb} $name]} { incr ties $count }
}
close $usage
set size [open $out/size.rpt w]
puts $size "history_depth $history_depth"
puts $size "synth_cells $cells"
puts $size "logic_cells [expr {$cells - $buffers - $ties}]"
puts $size "buffers $buffers"
puts $size "ties $ties"
puts $size "macros $macros"
puts $size "worst_slack [worst_slack -max]"
close $size
