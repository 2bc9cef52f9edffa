s/pin("dsc_pop")/pin("dsc_pop_renamed")/
