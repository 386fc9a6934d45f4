# Macro supply pin left open

# Take the power pin of one tracker macro off VDD
set block [ord::get_db_block]
set macro [$block findInst {u_trk\[0\].u_bank.u_macro}]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
