# two delay gates of hold repair beside six logic cells, far over the 8 % limit
# expected: against a limit under 8 %: over
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 9 ;
    - logic_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
    - logic_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 1840 0 ) N ;
    - logic_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 3680 0 ) N ;
    - logic_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 0 2720 ) N ;
    - logic_4 sky130_fd_sc_hd__buf_2 + PLACED ( 9200 2720 ) N ;
    - logic_5 sky130_fd_sc_hd__inv_1 + PLACED ( 0 5440 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 2000 5440 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 6000 5440 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + PLACED ( 0 8160 ) N ;
END COMPONENTS
END DESIGN
