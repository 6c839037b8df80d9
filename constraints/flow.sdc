set mode flow
source constraints/dijon_wdrc.sdc
