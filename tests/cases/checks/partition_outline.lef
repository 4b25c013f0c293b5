VERSION 5.8 ;
MACRO tl1_bank_group
  CLASS BLOCK ;
  SIZE 140.4 BY 208.98 ;
END tl1_bank_group
END LIBRARY
