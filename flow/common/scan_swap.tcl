# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan: no scan_en port or net"
}
set scan_enable_net [$scan_enable getNet]

# Replace every DFFHQNx<n> by SDFHx<n> of the same flavour, which computes the same QN while SE
# is low. The reset synchronizers' flops (DFFASRHQN) keep their asynchronous clear and stay out.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} continue
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  # note the flop's nets, then put the twin in its place under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# Every other flip-flop is an error here, but the synchronizers' own.
set left {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "scan: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan: $swapped flops swapped for their scan twins, $kept synchronizer flops kept"
