/^ *wtb_chan u_chan3 (/,/);$/d
