VERSION 5.8 ;
MACRO INVxp33_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVxp33_ASAP7_75t_R
END LIBRARY
