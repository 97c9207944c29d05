# Supply connections ahead of detailed routing
# Row fill waits for the fill step after routing, because the router's antenna repair needs free
# sites for its diodes.

global_connect
check_placement -verbose
