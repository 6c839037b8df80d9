set mode shift
source constraints/dijon_wdrc.sdc
