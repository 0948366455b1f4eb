VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
- VDD
  + RECT TopMetal2 ( 20000 45000 ) ( 220000 55000 )
  + RECT TopMetal2 ( 20000 149000 ) ( 220000 151000 )
  + RECT TopMetal2 ( 20000 245000 ) ( 60000 255000 )
  + RECT TopMetal2 ( 250000 20000 ) ( 260000 220000 )
  + RECT TopMetal2 ( 305000 20000 ) ( 315000 220000 )
  + USE POWER ;
- VSS
  + RECT TopMetal2 ( 20000 58000 ) ( 220000 68000 )
  + RECT TopMetal2 ( 20000 154000 ) ( 220000 156000 )
  + RECT TopMetal2 ( 20000 258000 ) ( 60000 268000 )
  + RECT TopMetal2 ( 265000 20000 ) ( 267000 220000 )
  + RECT TopMetal2 ( 300000 20000 ) ( 302000 220000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
