# =============================================================================
# unparsed.def  Bank DEF with a component line cut short
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126630 126630 ) ;
COMPONENTS 5 ;
    - u_hold_control.front_hold$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 74520 52650 ) N ;
    - u_hold_control.full_hold$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 74520 52920 ) FS ;
    - _19441_ AO32x1_ASAP7_75t_R + PLACED ( 56160 43200 ;
    - FILLER_0_1000 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 54000 270 ) N ;
    - u_sram_ports.g_list\[0\].u_list_sram.u_macro fakeram_256x64 + FIXED ( 55890 0 ) N ;
END COMPONENTS
END DESIGN
