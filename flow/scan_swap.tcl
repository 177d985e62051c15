# Scan swap: every flop but the reset synchronizers' becomes a scan flop with its enable tied in

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/2_1_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The internal scan enable holds off shift until the key registers are
# cleared on test entry; the port itself serves only where no such net exists.
set enable_net ""
foreach name $scan_enable_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set enable_net $net
    break
  }
}
if {$enable_net eq ""} {
  error "none of the scan enable nets {$scan_enable_nets} exists"
}
puts "scan swap: enable pins join net [$enable_net getName]"

set swapped 0
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![is_sequential $master]} { continue }
  if {[regexp $scan_exclude [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {[string match SDF* $name]} { continue }

  set scan_name ""
  foreach {plain scan} $scan_map {
    if {[regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)$" $name -> flavor]} {
      set scan_name ${scan}_ASAP7_75t_$flavor
    }
  }
  if {$scan_name eq ""} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }

  # The scan flop has the plain flop's D, CLK and QN plus SI and SE. odb
  # swaps only between masters of one pin count, so the flop is made anew
  # under its own name, in its own group; SI stays open until stitching.
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

# supply pins of the new flops
global_connect

if {[llength $unknown] > 0} {
  error "[llength $unknown] flops have no scan twin, such as [lindex $unknown 0]"
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: [lsort $kept]"

set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "enable [$enable_net getName]"
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report

write_db $pnr_dir/2_2_scan.odb
write_def $pnr_dir/2_2_scan.def
