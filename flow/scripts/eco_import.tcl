# The spliced DEF of a metal-only change as the variant's filled database, for the final report
# and the GDS merge. DEF carries no dont_touch, so the free spares get theirs back.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_FINAL_DEF)

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match SDFH* $master]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ![string match TIE* $master]} {
      if {$net ne "NULL"} { set free 0 }
    } elseif {![$iterm isOutputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco_import: dont_touch on $kept free spares"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
