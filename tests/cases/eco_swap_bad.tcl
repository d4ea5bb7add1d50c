# The ECO stage's swap must stop on a master of another footprint (FLW-0142),
# and its share check on a database with more of the fastest flavour than
# ECO_FASTEST_PERCENT allows (FLW-0143). Both checks pass first on the
# database as it is.
source [file dirname [info script]]/../../flow/eco_common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set limit $::env(ECO_FASTEST_PERCENT)
eco_check_fastest $block $limit

proc expect_failure { code script } {
  if { ![catch { uplevel 1 $script } message] } {
    puts "check passed where it must fail: $script"
    exit 1
  }
  if { ![string match "*$code*" $message] } {
    puts "check failed for another reason: $message"
    exit 1
  }
  puts "rejected as expected: $message"
}

# a master of another width
set masters [eco_masters $block]
set name [lindex [dict keys $masters] 0]
set master [dict get $masters $name]
eco_swap $block [dict create $name $master]
set wider ""
foreach library [[ord::get_db] getLibs] {
  foreach candidate [$library getMasters] {
    if { [$candidate getType] == "CORE"
         && [$candidate getWidth] != [[[$block findInst $name] getMaster] getWidth] } {
      set wider [$candidate getName]
      break
    }
  }
  if { $wider != "" } {
    break
  }
}
expect_failure FLW-0142 { eco_swap $block [dict create $name $wider] }

# the fastest flavour over the share
lassign [eco_fastest_count $masters] fastest cells
set swaps {}
dict for {name master} $masters {
  if { $fastest > $cells * ($limit + 1) / 100 } {
    break
  }
  set faster [eco_flavour $master 1]
  if { $faster != "" } {
    set fastest_master [eco_flavour $faster 1]
    if { $fastest_master != "" } {
      dict set swaps $name $fastest_master
      incr fastest
    } elseif { [string match *_[lindex $::env(ECO_FLAVOURS) end] $faster] } {
      dict set swaps $name $faster
      incr fastest
    }
  }
}
eco_swap $block $swaps
expect_failure FLW-0143 { eco_check_fastest $block $limit }
puts "ECO swap checks rejected both bad inputs as expected"
