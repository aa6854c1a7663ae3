# Bad case for scripts/flat_timing.tcl: constraints that overwrite the caller's corner variable, as a loop variable
# named corner in the top's constraints once did. The session must stop rather than file its figures under FF.
source constraints/ec_line/FUNC_212.sdc
set corner FF
