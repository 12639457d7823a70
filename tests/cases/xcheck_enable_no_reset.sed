# deliberate test bug: the enable register loses its reset, so cap_in_ready reads unknown
/^      cfg_enable <= 1'b0;$/d
