s/      s5_state = ST_UR;/      s5_state = ST_DROP;/
