# Bad case of scripts/lef_pin_access.py: pin b lies inside the block, away
# from every edge, so opening it would expose the block's own wiring.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 4.8 BY 9.6 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.044 0 1.068 0.288 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.004 4 2.028 4.288 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 3 0 3.12 9.6 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0 0 4.8 9.6 ;
    LAYER M5 ;
      RECT 0 0 4.8 9.6 ;
  END
END case_block
END LIBRARY
