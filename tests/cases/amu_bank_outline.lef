# Bank outline for the top pin check's case, as in the bank's abstract
VERSION 5.8 ;
MACRO amu_bank
  CLASS BLOCK ;
  SIZE 166.32 BY 66.96 ;
END amu_bank
END LIBRARY
