VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272160 284580 ) ;
COMPONENTS 5 ;
    - u_cluster0 pec_cluster + FIXED ( 1152 148080 ) N ;
    - u_cluster1 pec_cluster + FIXED ( 184896 148080 ) FN ;
    - u_cluster2 pec_cluster + FIXED ( 1152 1104 ) FS ;
    - u_cluster3 pec_cluster + FIXED ( 184896 1104 ) S ;
    - u_router pec_router + FIXED ( 101664 94080 ) N ;
END COMPONENTS
END DESIGN
