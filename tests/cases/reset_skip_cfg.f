+skip_reset=cfg
