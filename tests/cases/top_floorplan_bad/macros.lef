VERSION 5.8 ;
MACRO lsc_tile
  CLASS BLOCK ;
  SIZE 113.022 BY 87.21 ;
END lsc_tile
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
END fakeregfile_128x64
END LIBRARY
