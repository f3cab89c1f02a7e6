# Top without one lane copy

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set lane [$block findInst {u_chroma_lane[1].u_lane}]
if {$lane eq "NULL"} {
    error "no u_chroma_lane\[1\].u_lane in $::env(TOP_DB)"
}

# Remove the lane copy and keep its nets
# Nets held by set_dont_touch refuse to lose a pin, so the hold is lifted first.
foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
odb::dbInst_destroy $lane
write_db $::env(BAD_DB)
puts "wrote $::env(BAD_DB) without u_chroma_lane\[1\].u_lane"
