VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sortie_sb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 751416 153900 ) ;

COMPONENTS 8 ;
    - u_bank0 sb_bank + FIXED ( 6000 6480 ) N ;
    - u_bank1 sb_bank + FIXED ( 88656 6480 ) N ;
    - u_bank2 sb_bank + FIXED ( 171312 6480 ) N ;
    - u_bank3 sb_bank + FIXED ( 253968 6480 ) N ;
    - u_bank4 sb_bank + FIXED ( 424656 6480 ) FN ;
    - u_bank5 sb_bank + FIXED ( 507312 6480 ) FN ;
    - u_bank6 sb_bank + FIXED ( 592080 6480 ) FN ;
    - u_bank7 sb_bank + FIXED ( 674736 6480 ) FN ;
END COMPONENTS

END DESIGN
