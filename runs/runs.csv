run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth_tile_n1,sce_tile,synth,,,,,,7286,60024,5fcd1b3
synth_tile_n2,sce_tile,synth,,,,,,8401,70135,5fcd1b3
synth_tile_n3,sce_tile,synth,,,,,,9545,80221,5fcd1b3
synth_tile_n4,sce_tile,synth,,,,,,10732,90786,5fcd1b3
synth_top,sce,synth,,,,,,2321,15938,5fcd1b3
place_top_ring_east,sce,place,-486.7,-86660.3,38.7,,,,17467,46f282c
place_top_weights,sce,place,-604.1,-106230.8,39.3,,,,17840,46f282c
place_top_ring_middle,sce,place,-185.7,-13786.5,37.9,0,,2888,17839,46f282c
tile_run1_gpl,sce_tile,gpl,-651.2,-279434.0,18.2,,,9752,80962,5fcd1b3
tile_run2,sce_tile,place,-6.2,-25.4,18.3,,,6013,40369,e43756f
tile_run3,sce_tile,place,-3.9,-5.9,18.2,,,5884,39545,e43756f
tile_run4,sce_tile,place,-2.8,-4.9,18.2,,,5833,38813,e43756f
tile_run5,sce_tile,place,-7.3,-17.0,18.4,0,,5661,36954,01c6ce7
tile_run5_groute,sce_tile,groute,-49.2,-2089.5,,0,,5661,36954,01c6ce7
tile_n1_place,sce_tile,place,4.3,0.0,18.2,,,4821,28525,800574b
top_spine_registers_place,sce,place,42.0,0.0,36.6,,,,17931,2c9956c
