VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 15 ;
    - u_core.u_lane0.u_decision.u_event_gate.u_cell sg13g2_slgcp_1 + PLACED ( 100000 100000 ) N ;
    - u_core.u_lane1.u_decision.u_event_gate.u_cell sg13g2_slgcp_1 + PLACED ( 600000 100000 ) N ;
    - ff1 sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;
    - inv1 sg13g2_inv_1 + PLACED ( 650000 150000 ) N ;
    - tie_reset sg13g2_tiehi + PLACED ( 170000 150000 ) N ;
    - fill1 sg13g2_fill_1 + PLACED ( 950000 950000 ) N ;
    - spare_g01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 120000 120000 ) N ;
    - spare_g01_tielo_0 sg13g2_tielo + PLACED ( 136800 120000 ) N ;
    - spare_g01_inv_2_0 sg13g2_inv_2 + PLACED ( 138720 120000 ) N ;
    - spare_g01_antennanp_0 sg13g2_antennanp + PLACED ( 140640 120000 ) N ;
    - spare_g01_tiehi_0 sg13g2_tiehi + PLACED ( 142080 120000 ) N ;
    - spare_g02_nand2_1_0 sg13g2_nand2_1 + PLACED ( 620000 120000 ) N ;
    - spare_g02_tielo_0 sg13g2_tielo + PLACED ( 621920 120000 ) N ;
    - spare_g02_tiehi_0 sg13g2_tiehi + PLACED ( 623840 120000 ) N ;
    - logic_far sg13g2_inv_1 + PLACED ( 700000 220000 ) N ;
END COMPONENTS
PINS 3 ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( u_core.u_lane0.u_decision.u_event_gate.u_cell CLK ) ( u_core.u_lane1.u_decision.u_event_gate.u_cell CLK ) + USE CLOCK ;
    - gclk0 ( u_core.u_lane0.u_decision.u_event_gate.u_cell GCLK ) ( ff1 CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_core.u_lane0.u_decision.u_event_gate.u_cell GATE ) ( u_core.u_lane1.u_decision.u_event_gate.u_cell GATE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( ff1 SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( ff1 SCE ) ( u_core.u_lane0.u_decision.u_event_gate.u_cell SCE )
      ( u_core.u_lane1.u_decision.u_event_gate.u_cell SCE ) + USE SIGNAL ;
    - d1 ( inv1 Y ) ( ff1 D ) + USE SIGNAL ;
    - q1 ( ff1 Q ) ( inv1 A ) ( logic_far A ) + USE SIGNAL ;
    - rst ( tie_reset L_HI ) ( ff1 RESET_B ) + USE SIGNAL ;
    - spare_g01_tie_0 ( spare_g01_tielo_0 L_LO ) ( spare_g01_sdfrbpq_1_0 CLK ) ( spare_g01_sdfrbpq_1_0 RESET_B )
      ( spare_g01_sdfrbpq_1_0 SCD ) ( spare_g01_sdfrbpq_1_0 D ) ( spare_g01_sdfrbpq_1_0 SCE ) ( spare_g01_inv_2_0 A ) + USE SIGNAL ;
    - spare_g02_tie_0 ( spare_g02_tielo_0 L_LO ) ( spare_g02_nand2_1_0 A ) ( spare_g02_nand2_1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
