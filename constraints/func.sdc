set mode func
source constraints/dijon_wdrc.sdc
