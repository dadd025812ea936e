s/assign step_wanted = stepping & ~(intake_select & {SOURCES{intake_valid}});/assign step_wanted = stepping \& {SOURCES{!intake_valid}};/
