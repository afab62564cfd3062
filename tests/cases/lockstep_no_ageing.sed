s/ | (age_tick & valid)//
