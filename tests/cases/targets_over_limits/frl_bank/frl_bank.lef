# The bank's abstract with its size only
VERSION 5.8 ;
MACRO frl_bank
  CLASS BLOCK ;
  SIZE 54.216 BY 170.37 ;
END frl_bank
END LIBRARY
