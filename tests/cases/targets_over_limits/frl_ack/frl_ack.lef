# The ACK partition's abstract with its size only
VERSION 5.8 ;
MACRO frl_ack
  CLASS BLOCK ;
  SIZE 102.276 BY 170.37 ;
END frl_ack
END LIBRARY
