# every supply pin of every instance is on a net, and the grid reaches it
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "supply: $unconnected supply pins not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS
