# Stray bump landing

# Add one M9 box on VDD outside the flow's landings
set stray [odb::dbSWire_create [[ord::get_db_block] findNet VDD] ROUTED]
odb::dbSBox_create $stray [[ord::get_db_tech] findLayer M9] \
  {*}[lmap value {20.0 20.0 21.6 24.0} { ord::microns_to_dbu $value }] STRIPE
