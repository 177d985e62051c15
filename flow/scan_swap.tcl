# Scan swap: every flop but the reset synchronizers' becomes a scan flop with its enable tied in

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/2_1_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# enable of the core flops: the named net, or the gate that makes it
proc core_enable_net {} {
  set net [$::block findNet $::scan_enable_core_net]
  if {$net ne "NULL"} { return $net }
  set port_net [[$::block findBTerm $::scan_enable_port] getNet]
  set found {}
  foreach load [$port_net getITerms] {
    set gate [$load getInst]
    set from_flop 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq $port_net} { continue }
      # the flop's output, directly or through one inverter
      foreach driver [[$input getNet] getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set source [$driver getInst]
        if {[regexp $::scan_enable_core_flop [$source getName]]} { set from_flop 1 }
        if {[string match INV* [[$source getMaster] getName]]} {
          foreach before [[[$source findITerm A] getNet] getITerms] {
            if {[$before isOutputSignal] && [regexp $::scan_enable_core_flop [[$before getInst] getName]]} {
              set from_flop 1
            }
          }
        }
      }
    }
    if {$from_flop} {
      foreach output [$gate getITerms] {
        if {[$output isOutputSignal]} { lappend found [$output getNet] }
      }
    }
  }
  if {[llength $found] != 1} {
    error "no net $::scan_enable_core_net, and [llength $found] gates join $::scan_enable_port with {$::scan_enable_core_flop}"
  }
  return [lindex $found 0]
}

set enable(clk_core) [core_enable_net]
set enable(clk_dp) [[$block findBTerm $scan_enable_port] getNet]
# placement hangs the spare flops on the same net
odb::dbStringProperty_create $block scan_enable_core [$enable(clk_core) getName]
puts "scan swap: core flops shift on net [$enable(clk_core) getName], pass-through flops on [$enable(clk_dp) getName]"

# clock port of a flop, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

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
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists enable($clock)]} {
    error "flop $inst_name is clocked from '$clock'"
  }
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
  [$inst findITerm SE] connect $enable($clock)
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
puts $report "enable clk_core [$enable(clk_core) getName]"
puts $report "enable clk_dp [$enable(clk_dp) getName]"
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report

write_db $pnr_dir/2_2_scan.odb
write_def $pnr_dir/2_2_scan.def
