# Spare cells in use

# Return 1 for a spare cell that a metal-only change has taken into the design
# A spare is in use once an input other than its clock has left its cluster's tie net. The spare tie
# cells have no input, so they are in use once their output reaches another pin. A spare whose output
# is wired while its inputs stay tied is not in use, and the spare report fails on it.
proc spare_in_use {inst} {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_} $name -> cluster] || $name eq "${cluster}_tie"} {
        return 0
    }
    set block [$inst getBlock]
    set tie [$block findInst ${cluster}_tie]
    set tie_net [expr {$tie eq "NULL" ? [$block findNet ${cluster}_tie_low] : [[$tie findITerm L] getNet]}]
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" && $net ne $tie_net} {
            return 1
        }
    }
    if {$inputs} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 1
        }
    }
    return 0
}

# Return the spare flops that are not in use
proc unused_spare_flops {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] \
                && ![spare_in_use $inst]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
