# Pin contract with the last corner of link_credit's rectangle cut off
/^pin link_credit /,/^pin /s/^  port M5 91\.68 162\.456 91\.704 162\.54$/  port M5 91.68 162.456 91.704/
