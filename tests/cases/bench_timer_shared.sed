s/assign restart_timer = op_valid \&\& op_source\[s\] \&\& reload;/assign restart_timer = (op_valid \&\& op_source[s] \&\& reload) || |step_grant;/
