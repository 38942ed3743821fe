# ----------------------------------------------------------------------
# wire_compare_truncated.def
# Routed DEF of three nets, cut short in the third
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 242460 123660 ) ;
NETS 3 ;
    - _000001_ ( _073189_ A ) ( u_cxl_if.cxl_d2h_rsp_opcode\[0\]$_DFFE_PP_ QN ) ( hold20466 A ) + USE SIGNAL
      + ROUTED M3 ( 239193 60795 ) ( * 62991 )
      NEW M3 ( 239157 60129 ) ( * 60795 )
      NEW M2 ( 239139 62991 ) ( 239193 * )
      NEW M2 ( 239157 60795 ) ( 239193 * )
      NEW M2 ( 239085 60795 ) ( 239157 * )
      NEW M2 ( 239157 60129 ) ( 239247 * )
      NEW M2 ( 239193 62991 ) VIA23
      NEW M2 ( 239193 60795 ) VIA23
      NEW M2 ( 239157 60795 ) VIA23
      NEW M2 ( 239157 60129 ) VIA23
      NEW M1 ( 239139 62991 ) VIA12
      NEW M1 ( 239085 60795 ) VIA12
      NEW M1 ( 239247 60129 ) VIA12 ;
    - _000002_ ( _115857_ B ) ( _068586_ A ) ( u_cxl_if.cxl_d2h_rsp_opcode\[1\]$_DFFE_PP_ QN ) ( hold21551 A ) + USE SIGNAL
      + ROUTED M2 ( 239841 60165 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 238653 60291 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 239841 60165 ) ( * 60255 )
      NEW M3 ( 239481 60255 ) ( * 63261 )
      NEW M3 ( 238653 60255 ) ( * 60291 )
      NEW M2 ( 239463 63261 ) ( 239481 * )
      NEW M2 ( 239841 60255 ) ( 240165 * )
      NEW M2 ( 239481 60255 ) ( 239841 * )
      NEW M2 ( 238653 60255 ) ( 239481 * )
      NEW M2 ( 239481 63261 ) VIA23
      NEW M2 ( 238653 60291 ) VIA23
      NEW M2 ( 239841 60255 ) VIA23
      NEW M2 ( 239481 60255 ) VIA23
      NEW M2 ( 238653 60255 ) VIA23
      NEW M2 ( 239841 60165 ) VIA23
      NEW M1 ( 239463 63261 ) VIA12
      NEW M1 ( 238653 60291 ) VIA12
      NEW M1 ( 240165 60255 ) VIA12
      NEW M1 ( 239841 60165 ) VIA12 ;
    - _000003_ ( _115858_ A1 ) ( _068587_ A ) ( u_cxl_if.cxl_d2h_rsp_opcode\[2\]$_DFFE_PP_ QN ) ( hold21364 A ) + USE SIGNAL
      + ROUTED M3 ( 238977 61605 ) ( * 62181 )
      NEW M3 ( 238977 61515 ) ( * 61605 )
      NEW M3 ( 238797 60597 ) ( * 61515 )
      NEW M2 ( 238977 61605 ) ( 2393
