mac_units,synthesis_cells,abc_buffers,logic_cells,flops,cell_area_um2,symbol_rate_mbaud
3,206105,107837,98266,10856,2765777,19.6
4,216178,112999,103177,11105,2798769,27.5
5,222875,116598,106275,11610,2930801,34.4
