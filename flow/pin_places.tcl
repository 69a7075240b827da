# Signal pins at the places of another level's LEF view (PIN_REFERENCE)
# Each pin of the view takes its layer and shape there; a signal pin of the design that the
# view lacks, or a view pin that the design lacks, stops the stage.

set view [open $::env(PIN_REFERENCE)]
set shapes {}
set name ""
while {[gets $view line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set name [lindex $words 1]
            set use SIGNAL
            set layer ""
        }
        USE {
            set use [string trimright [lindex $words 1] { ;}]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$name ne "" && $use eq "SIGNAL" && ![dict exists $shapes $name]} {
                dict set shapes $name [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $name} {
                set name ""
            }
        }
    }
}
close $view
if {![dict size $shapes]} {
    error "pin places: $::env(PIN_REFERENCE) has no signal pin"
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$bterm getName]
    if {![dict exists $shapes $pin]} {
        error "pin places: $pin is not in $::env(PIN_REFERENCE)"
    }
    lassign [dict get $shapes $pin] layer x1 y1 x2 y2
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    dict unset shapes $pin
    incr moved
}
if {[dict size $shapes]} {
    error "pin places: [join [dict keys $shapes]] of $::env(PIN_REFERENCE) are not in the design"
}
puts "pin places: $moved signal pins placed as in $::env(PIN_REFERENCE)"
