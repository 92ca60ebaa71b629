# An abstract of the L, as the views must write it: each layer blocked over the L only, the L as OVERLAP.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO forssa_cce
  FOREIGN forssa_cce 0 0 ;
  CLASS BLOCK ;
  SIZE 3386.88 BY 1693.44 ;
  PIN pix0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1692.24 860.72 1693.44 861.02 ;
    END
  END pix0_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 1707.04 15.12 1711.04 842.94 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER Metal2 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER Metal3 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER Metal4 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER Metal5 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER TopMetal1 ;
      RECT 0 0 3386.88 846.72 ;
      RECT 0 846.72 1693.44 1693.44 ;
    LAYER OVERLAP ;
      POLYGON 0 0 3386.88 0 3386.88 846.72 1693.44 846.72 1693.44 1693.44 0 1693.44 ;
  END
END forssa_cce

END LIBRARY
