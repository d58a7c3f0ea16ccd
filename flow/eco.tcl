source flow/read_def.tcl
set block [ord::get_db_block]
set work $::env(ECO_WORK)

# patch commands
# A net keeps the strongest kind it is given: new, then loses, then gains.
set touched [dict create]

proc mark {name kind} {
  global touched
  set rank {gains 0 loses 1 new 2}
  if {![dict exists $touched $name] || [dict get $rank $kind] > [dict get $rank [dict get $touched $name]]} {
    dict set touched $name $kind
  }
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco_net: net $name exists already"
  }
  odb::dbNet_create $block $name
  mark $name new
}

proc eco_connect {instance pin name} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco_connect: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_connect: $instance has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco_connect: $instance/$pin is a supply pin"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_connect: no net $name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $name} {
      return
    }
    $iterm disconnect
    mark [$old getName] loses
  }
  $iterm connect $net
  mark $name gains
}

source $::env(ECO_PATCH)

# touched nets
set list [open $work/touched.tsv w]
dict for {name kind} $touched {
  puts $list "$name\t$kind"
  puts "touched net $name: $kind"
}
close $list
write_def $work/patched.def

# scratch layout for the router
set stubs [expr {$::env(ECO_KEEP_STUBS) ? "--keep-stubs" : ""}]
puts [exec python3 scripts/eco_def.py scratch --level $level --base $::env(FLOW_DEF) --patched $work/patched.def \
  --touched $work/touched.tsv --top-layer $::env(ECO_TOP_LAYER) --lef {*}$::env(ECO_LEFS) \
  --scratch $work/scratch.def --plan $work/plan.json {*}$stubs 2>@1]
