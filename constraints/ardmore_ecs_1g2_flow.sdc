# Ardmore-ECS 1.2 GHz grade: layout flow

# Time function with scan_en left free, so that placement, clock tree and repair also see the shift paths. The
# shift paths are then timed at the functional clock, which is stricter than shift. Sign-off holds scan_en in
# each of its own modes.
set ::sdc_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] ardmore_ecs_1g2_func.sdc]
