# Deliberate bad input for the channel check: the channel between tiles 2 and 3
# (and 6 and 7) is 14 um, against the limit of 12 um. Written by wide_channel_def.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 608928 234640 ) ;
COMPONENTS 14 ;
    - u_tile_0 sce_tile + FIXED ( 5000 164840 ) N ;
    - u_tile_4 sce_tile + FIXED ( 5000 5000 ) FS ;
    - u_tile_1 sce_tile + FIXED ( 156200 164840 ) N ;
    - u_tile_5 sce_tile + FIXED ( 156200 5000 ) FS ;
    - u_tile_2 sce_tile + FIXED ( 307400 164840 ) N ;
    - u_tile_6 sce_tile + FIXED ( 307400 5000 ) FS ;
    - u_tile_3 sce_tile + FIXED ( 462664 164840 ) N ;
    - u_tile_7 sce_tile + FIXED ( 462664 5000 ) FS ;
    - u_shot_buf.u_bank_0.u_ram fakeram_256x64 + FIXED ( 20000 75300 ) FN ;
    - u_shot_buf.u_bank_1.u_ram fakeram_256x64 + FIXED ( 20000 117300 ) FN ;
    - u_bg_buf.u_bank_0.u_ram fakeram_256x128 + FIXED ( 60000 75300 ) FN ;
    - u_bg_buf.u_bank_1.u_ram fakeram_256x128 + FIXED ( 96720 75300 ) N ;
    - u_out_buf.u_ring_0.u_ram fakeram_256x64 + FIXED ( 330000 75300 ) N ;
    - u_out_buf.u_ring_1.u_ram fakeram_256x64 + FIXED ( 330000 117300 ) N ;
END COMPONENTS
END DESIGN
