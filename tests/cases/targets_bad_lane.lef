VERSION 5.8 ;
MACRO cls_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.016 BY 174.15 ;
  PIN hdr_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 49.988 0 50.012 0.4 ;
    END
  END hdr_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 149.988 0 150.012 0.4 ;
    END
  END res_valid
END cls_lane
END LIBRARY
