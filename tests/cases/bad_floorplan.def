# =============================================================================
# bad_floorplan.def  Placed bank that misses every floorplan target
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 126000 ) ;

# Outline 120 um wide
ROW ROW_0 asap7sc7p5t 0 270 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 0 125550 N DO 2222 BY 1 STEP 54 0 ;

COMPONENTS 35 ;
# Node SRAM in R0, pointer SRAM clear of it, list level 3 in R180
    - u_sram_ports.u_node_sram.u_macro fakeram7_64x256 + FIXED ( 0 0 ) N ;
    - u_sram_ports.u_pointer_sram.u_macro fakeram7_128x64 + FIXED ( 0 50000 ) FN ;
    - u_sram_ports.g_list\[0\].u_list_sram.u_macro fakeram_256x64 + FIXED ( 55782 0 ) N ;
    - u_sram_ports.g_list\[1\].u_list_sram.u_macro fakeram_256x64 + FIXED ( 72522 0 ) FN ;
    - u_sram_ports.g_list\[2\].u_list_sram.u_macro fakeram_256x64 + FIXED ( 103242 0 ) S ;
# Crowd within 10 um of the node SRAM's pins
    - u_crowd_0 ICGx8DC_ASAP7_75t_R + PLACED ( 0 46980 ) N ;
    - u_crowd_1 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 46980 ) N ;
    - u_crowd_2 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 46980 ) N ;
    - u_crowd_3 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 46980 ) N ;
    - u_crowd_4 ICGx8DC_ASAP7_75t_R + PLACED ( 0 47250 ) N ;
    - u_crowd_5 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 47250 ) N ;
    - u_crowd_6 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 47250 ) N ;
    - u_crowd_7 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 47250 ) N ;
    - u_crowd_8 ICGx8DC_ASAP7_75t_R + PLACED ( 0 47520 ) N ;
    - u_crowd_9 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 47520 ) N ;
    - u_crowd_10 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 47520 ) N ;
    - u_crowd_11 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 47520 ) N ;
    - u_crowd_12 ICGx8DC_ASAP7_75t_R + PLACED ( 0 47790 ) N ;
    - u_crowd_13 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 47790 ) N ;
    - u_crowd_14 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 47790 ) N ;
    - u_crowd_15 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 47790 ) N ;
# Clock gate, scan enable logic and glue
    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 60000 100000 ) N ;
    - u_enable_inverter INVx2_ASAP7_75t_R + PLACED ( 62000 100000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 64000 100000 ) N ;
    - u_logic AND2x2_ASAP7_75t_R + PLACED ( 66000 100000 ) N ;
    - u_repeater BUFx2_ASAP7_75t_R + PLACED ( 68000 100000 ) N ;
# Chain 0 ends on a synchronizer's first stage
    - u_chain0.first_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 110000 ) N ;
    - u_sync.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 110000 ) N ;
# Chain 1 stops in logic, and its flop takes an inverted scan enable
    - u_chain1.only_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 110000 ) N ;
# Chain 2 mixes two clocks
    - u_chain2.core_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 110000 ) N ;
    - u_chain2.management_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 72000 110000 ) N ;
# Chain 3 forks
    - u_chain3.left_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 110000 ) N ;
    - u_chain3.right_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 102000 110000 ) N ;
# A scan flop on no chain and a plain flop
    - u_stray.flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 90000 ) N ;
    - u_queue.state$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 82000 90000 ) N ;
END COMPONENTS

PINS 15 ;
# VSS on M6
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -125988 ) ( 60 12 )
        + FIXED ( 1500 125988 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -60 -125988 ) ( 60 12 )
        + FIXED ( 3000 125988 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 125958 ) N ;
    - mgmt_clk + NET mgmt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61212 125958 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45708 125958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2028 125958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31596 125958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63084 125958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93852 125958 ) N ;
    - scan_out[0] + NET sync_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21116 125958 ) N ;
    - scan_out[1] + NET right_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33516 125958 ) N ;
    - scan_out[2] + NET management_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63372 125958 ) N ;
    - scan_out[3] + NET left_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94572 125958 ) N ;
# bus_ack on the south edge, lookup_key[0] on M6
    - bus_ack + NET bus_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - lookup_key[0] + NET lookup_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50012 125958 ) N ;
END PINS

SPECIALNETS 2 ;
# VDD strapped on M7
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1500 0 ) ( 1500 126000 )
      NEW M7 120 + SHAPE STRIPE ( 0 60000 ) ( 120000 60000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 0 ) ( 3000 126000 ) ;
END SPECIALNETS

NETS 20 ;
    - core_clk ( PIN core_clk ) ( u_gate.u_cell CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_cell GCLK ) ( u_chain0.first_flop$_DFF_P_ CLK ) ( u_sync.first$_DFF_P_ CLK )
      ( u_chain1.only_flop$_DFF_P_ CLK ) ( u_chain2.core_flop$_DFF_P_ CLK ) ( u_chain3.left_flop$_DFF_P_ CLK )
      ( u_chain3.right_flop$_DFF_P_ CLK ) ( u_stray.flop$_DFF_P_ CLK ) ( u_queue.state$_DFF_P_ CLK ) + USE CLOCK ;
    - mgmt_clk ( PIN mgmt_clk ) ( u_chain2.management_flop$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_enable ( PIN scan_enable ) ( u_gate.u_cell SE ) ( u_enable_inverter A )
      ( u_chain0.first_flop$_DFF_P_ SE ) ( u_sync.first$_DFF_P_ SE ) ( u_chain2.core_flop$_DFF_P_ SE )
      ( u_chain2.management_flop$_DFF_P_ SE ) ( u_chain3.left_flop$_DFF_P_ SE ) ( u_chain3.right_flop$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_enable_inverted ( u_enable_inverter Y ) ( u_chain1.only_flop$_DFF_P_ SE ) + USE SIGNAL ;
    - tie_low ( u_tie L ) ( u_gate.u_cell ENA ) ( u_stray.flop$_DFF_P_ SE ) ( u_stray.flop$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.first_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - first_q ( u_chain0.first_flop$_DFF_P_ QN ) ( u_sync.first$_DFF_P_ SI ) + USE SIGNAL ;
    - sync_q ( u_sync.first$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.only_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - only_q ( u_chain1.only_flop$_DFF_P_ QN ) ( u_logic A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.core_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - core_q ( u_chain2.core_flop$_DFF_P_ QN ) ( u_repeater A ) + USE SIGNAL ;
    - core_q_buffered ( u_repeater Y ) ( u_chain2.management_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - management_q ( u_chain2.management_flop$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.left_flop$_DFF_P_ SI ) ( u_chain3.right_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - left_q ( u_chain3.left_flop$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - right_q ( u_chain3.right_flop$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - lookup_key[0] ( PIN lookup_key[0] ) ( u_logic B ) + USE SIGNAL ;
# bus_ack routed on M6
    - bus_ack ( u_logic Y ) ( PIN bus_ack ) + USE SIGNAL
      + ROUTED M2 ( 66100 100100 ) ( 66100 * )
      NEW M6 ( 66100 100100 ) ( 30012 * ) ;
END NETS

END DESIGN
