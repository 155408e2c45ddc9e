# Registers whose next state the release 1.1 patch changes (* is the only wildcard)
u_config.header_errors[*]*
u_config.tlast_errors[*]*
u_config.resp_error$*
