VERSION 5.8 ;
DESIGN cls_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 509478 245160 ) ;
COMPONENTS 4 ;
    - u_slice_nw cls_slice + FIXED ( 0 135000 ) N ;
    - u_slice_ne cls_slice + FIXED ( 228312 135000 ) N ;
    - u_slice_sw cls_slice + FIXED ( 0 0 ) FS ;
    - u_slice_se cls_slice + FIXED ( 228312 0 ) FS ;
END COMPONENTS
END DESIGN
