+test=reg_reset_skew
