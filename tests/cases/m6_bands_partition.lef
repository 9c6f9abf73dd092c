# Outline of dgb_channel for scripts/check_m6_bands.py cases (written for these cases)
VERSION 5.8 ;
MACRO dgb_channel
  CLASS BLOCK ;
  SIZE 79.164 BY 158.22 ;
END dgb_channel
END LIBRARY
