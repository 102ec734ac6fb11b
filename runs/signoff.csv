name,figure,value
mci_chip,cell_area_um2,852022
mci_chip,core_area_um2,7.38783e+06
mci_chip,die_area_um2,1.19716e+07
