s/assign step_grant = stepping \& ~(intake_select \& {SOURCES{intake_valid}});/assign step_grant = stepping \& {SOURCES{!intake_valid}};/
