s/^\(  PIN\|  END\) lnk_tx_valid$/\1 lnk_swap_placeholder/
s/^\(  PIN\|  END\) lnk_rx_ready$/\1 lnk_tx_valid/
s/^\(  PIN\|  END\) lnk_swap_placeholder$/\1 lnk_rx_ready/
