# One partition, one top net on M6 inside the band from 35.120 to 44.016 um (written for
# scripts/check_m6_bands.py)
VERSION 5.8 ;
DESIGN dgb_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_channel0 dgb_channel + FIXED ( 5456 58560 ) FN ;
END COMPONENTS
NETS 1 ;
    - crossing ( PIN crossing ) + USE SIGNAL
      + ROUTED M6 ( 80 98560 ) ( 87612 * )
      NEW M6 ( 80 98560 ) VIA67 ;
END NETS
END DESIGN
