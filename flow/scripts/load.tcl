# ASAP7 views and parasitics

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flavours {L R SL}

# Read the layouts unless a database brought them
if {[llength [[ord::get_db] getTechs]] == 0} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
  }
}

# Read the timing libraries, slow corner unless the stage names more
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach flavour $flavours {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_*.lib*]
    }
  }
  set macro_libs MACRO_LIBS_[string toupper $corner]
  if {[info exists ::env($macro_libs)]} {
    lappend libs {*}$::env($macro_libs)
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Bar the kit's weak cells from repair and set wire parasitics
# The kit also bars ICG and SDF cells, but for synthesis only. They stay usable
# here, so that instantiated clock gates and swapped scan flops can be resized.
if {[ord::get_db_block] ne "NULL"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
  source $platform_dir/setRC.tcl
}

# Silence global_connect's note on each spare cell
# The spares are dont_touch, so global_connect passes over them, and the
# placement stage connects their supplies itself.
suppress_message ODB 383

# Read the constraints again on the annotated parasitics, where the stage asks
# at_mean_arrival takes as the port budgets' reference the register nearest
# the mean clock arrival when the SDC is read, and sign-off reads its SPEF
# first. Read on unannotated wires, the top's final stage took a register
# 41 ps earlier than sign-off's, and sign-off read the input path from
# ro_ready 31 ps worse than the flow. The SPEF is read once more after, since
# a port load set after it is timed wrongly until it is read again.
proc constraints_on_parasitics {spef} {
  if {![info exists ::env(SDC_ON_PARASITICS)] || !$::env(SDC_ON_PARASITICS)} {
    return
  }
  read_sdc $::env(SDC)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  foreach name [array names ::clock_arrival::chosen] {
    puts "port budgets count from [lindex [split $name ,] 1]"
  }
}

# Print the cell mix, taps left out
proc report_cell_mix {label} {
  set counts [dict create cells 0 buffers 0 inverters 0 flops 0 gates 0]
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr flavours $flavour
    }
    switch -glob $master {
      BUF* {dict incr counts buffers}
      INV* {dict incr counts inverters}
      DFF* - SDF* {dict incr counts flops}
      ICG* {dict incr counts gates}
    }
  }
  set cells [dict get $counts cells]
  puts [format "%s: %d cells, %d without buffers, %d buffers, %d inverters, %d flops, %d clock gates" \
    $label $cells [expr {$cells - [dict get $counts buffers]}] [dict get $counts buffers] \
    [dict get $counts inverters] [dict get $counts flops] [dict get $counts gates]]
  puts [format "%s: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" $label \
    [expr {100.0 * [dict get $flavours L] / max($cells, 1)}] \
    [expr {100.0 * [dict get $flavours R] / max($cells, 1)}] \
    [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
}
