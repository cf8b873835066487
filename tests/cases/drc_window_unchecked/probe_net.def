    - drc_case_probe + USE SIGNAL
      + ROUTED M4 ( 1000 150012 ) ( 367000 * ) ;
