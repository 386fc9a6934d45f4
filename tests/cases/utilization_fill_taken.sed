# Final DEF with every L-type DECAPx2 of the fill replaced by a BUFx3 of the same footprint
s/^\(    - [^ ]* \)DECAPx2_ASAP7_75t_L /\1BUFx3_ASAP7_75t_L /
