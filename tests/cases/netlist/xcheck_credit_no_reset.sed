# Link credit register that holds its start value through reset
/\\u_intake\.link_credit\$_DFF_P_ /,/);/s/\.D([^)]*)/.D(link_credit)/
