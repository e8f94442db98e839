set ::so::volts "0.7"
set ::so::watts [list "u_part" "0.0007" "u_buf" "1e-06"]
