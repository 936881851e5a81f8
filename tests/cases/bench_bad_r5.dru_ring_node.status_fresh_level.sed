s/^        status_fresh <= status_take && status_primed;$/        status_fresh <= !(status_take \&\& status_primed);/
