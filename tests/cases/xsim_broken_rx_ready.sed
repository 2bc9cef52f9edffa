# the flop behind lnk_rx_ready keeps its power-up value, as if it had lost its reset
/^ *DFFHQNx[0-9]+_ASAP7_75t_R \\u_link_rx\.lnk_rx_ready\$/,/\);/ s/\.D\([^)]*\)/.D(lnk_rx_ready)/
