# ============================================================================
# scan_swap.tcl : replace every DFFHQN by its SDFH scan twin
# ============================================================================
# scan_replace crashes on ASAP7, so the swap is done here on the database.
# SDFH has the QN polarity of DFFHQN when SE is low, so D, CLK and QN keep
# their nets. SE goes to scan_en, and SI loops back to the flop's own QN
# until scan_stitch.tcl links the chains by location.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 101 "scan_swap: no net scan_en"
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour] } {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if { $scan_master == "NULL" } {
    utl::error FLW 102 "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  # Remember the nets, then rebuild the instance under the same name
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { [dict get $nets QN] != "NULL" } {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

# Every other flop is a hole in the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if { [llength $plain] } {
  utl::error FLW 103 "scan_swap: [llength $plain] flops without a scan twin: [lrange $plain 0 9]"
}

utl::info FLW 104 "scan_swap: $swapped flops replaced by SDFH"
