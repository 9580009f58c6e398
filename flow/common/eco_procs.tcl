# cells of a patch netlist, with their connections
proc read_patch {path module} {
  set text [read [open $path]]
  if {![regexp "module $module\\s*\\((.*?)\\);(.*?)endmodule" $text -> ports body]} {
    error "no module $module in $path"
  }
  set cells {}
  foreach {whole master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $body] {
    set connections {}
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      lappend connections $pin [string trim $net]
    }
    lappend cells [list $master [string trim $name \\] $connections]
  }
  if {![llength $cells]} {
    error "no cells in $module"
  }
  return $cells
}

# a register's only output pin, found by its name as the synthesis wrote it
proc register_output {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  set inst [[ord::get_db_block] findInst [lindex $found 0]]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "register $name has no single inverted output"
  }
  return [list $inst $output]
}

# registers that a cell reaches through logic alone, by name
set reach [dict create]
proc registers_reached {inst} {
  global reach
  set name [$inst getName]
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name {}
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
        lappend found [lindex [split [string map {\\ {}} [$load getName]] \$] 0]
      } else {
        lappend found {*}[registers_reached $load]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reach $name $found
  return $found
}
