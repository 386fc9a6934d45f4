# Cut one macro's clock pin from its net

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*u_trk*0*u_macro} [$inst getName]]} {
    [$inst findITerm clk] disconnect
    puts "clock: cut the clock pin of [$inst getName]"
  }
}
