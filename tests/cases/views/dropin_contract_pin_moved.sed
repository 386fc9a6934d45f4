# Pin contract with link_credit one manufacturing grid step (1 nm) east
/^pin link_credit /,/^pin /s/^  port M5 91\.68 162\.456 91\.704 162\.54$/  port M5 91.681 162.456 91.705 162.54/
