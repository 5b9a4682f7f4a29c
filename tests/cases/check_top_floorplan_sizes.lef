VERSION 5.8 ;
MACRO hmu_link
  CLASS BLOCK ;
  SIZE 100.224 BY 67.5 ;
END hmu_link
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END BUFx2_ASAP7_75t_R
END LIBRARY
