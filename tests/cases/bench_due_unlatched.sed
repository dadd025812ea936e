s/^        expired_q <= waiting\[s\] \&\& (expired_q || timer\[s\] >= timeout) \&\& !restart_timer;$/        expired_q <= waiting[s] \&\& timer[s] >= timeout \&\& !restart_timer;/
