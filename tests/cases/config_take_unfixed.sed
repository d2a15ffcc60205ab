# ==============================================================================
# config_take_unfixed.sed  RTL edit that takes out the case F1 fix
# ==============================================================================

# cfg_take no longer waits for host_hold, as in release 1.0, so a configuration
# packet waiting in port 0's input registers while rst_mgt_n falls is answered
# ABORT and never written.
/^ *assign  *cfg_take  *=/s/ *& *~host_hold *;/;/
