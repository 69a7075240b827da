# Metal-only netlist patch: apply_netlist_patch reads a patch file and changes the connections of
# the block in memory. It fails on a spare that is absent, taken or of a cell that no spare has,
# and returns the nets whose pins changed.

proc patch_fail {line_number message} {
  puts "ERROR: netlist patch line $line_number: $message"
  exit 1
}

# A spare is free while its output is open and every input is on a net of its tie cell.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { return 0 }
      } elseif {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc apply_netlist_patch {block patch_file spare_masters} {
  set changed {}
  set taken {}
  set new_nets {}
  set held {}
  set patch [open $patch_file]
  set line_number 0

  while {[gets $patch line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set words [regexp -all -inline {\S+} $line]

    switch -- [lindex $words 0] {
      use {
        lassign $words - name cell
        if {[llength $words] != 3} { patch_fail $line_number "use wants a spare and its cell" }
        if {$cell ni $spare_masters} { patch_fail $line_number "no spare is a $cell" }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name] || [string match spare_tie_* $name]} {
          patch_fail $line_number "$name is not a spare of this layout"
        }
        if {[[$inst getMaster] getName] ne $cell} {
          patch_fail $line_number "$name is a [[$inst getMaster] getName], not a $cell"
        }
        if {[dict exists $taken $name] || ![spare_is_free $inst]} {
          patch_fail $line_number "$name is already in use"
        }

        # Tied inputs leave the tie net only when the patch connects them.
        $inst setDoNotTouch 0
        dict set taken $name $cell
      }
      net {
        if {[llength $words] != 2} { patch_fail $line_number "net wants one name" }
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} { patch_fail $line_number "net $name exists" }
        odb::dbNet_create $block $name
        lappend new_nets $name
        lappend changed $name
      }
      connect {
        if {[llength $words] != 4} { patch_fail $line_number "connect wants an instance, a pin and a net" }
        lassign $words - name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { patch_fail $line_number "no instance $name" }
        if {[string match spare_* $name] && ![dict exists $taken $name]} {
          patch_fail $line_number "spare $name is not taken by a use line"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { patch_fail $line_number "$name has no pin $pin" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { patch_fail $line_number "no net $net_name" }
        # The tie nets of the spares are held in the database; they are held again below.
        set old [$iterm getNet]
        foreach touched [list $old $net] {
          if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend held [$touched getName]
          }
        }
        if {$old ne "NULL"} {
          lappend changed [$old getName]
          $iterm disconnect
        }
        $iterm connect $net
        lappend changed $net_name
      }
      default {
        patch_fail $line_number "unknown statement [lindex $words 0]"
      }
    }
  }
  close $patch

  # Every output of a taken spare must now drive a net.
  dict for {name cell} $taken {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        puts "ERROR: netlist patch leaves the output [[$iterm getMTerm] getName] of $name open"
        exit 1
      }
    }
  }
  foreach name $new_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2} {
      puts "ERROR: netlist patch leaves net $name with fewer than two pins"
      exit 1
    }
  }

  foreach name [lsort -unique $held] {
    [$block findNet $name] setDoNotTouch 1
  }

  return [dict create changed [lsort -unique $changed] taken $taken]
}
