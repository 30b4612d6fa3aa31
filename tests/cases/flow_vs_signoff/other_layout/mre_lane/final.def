VERSION 5.8 ;
DESIGN mre_lane ;
UNITS DISTANCE MICRONS 2000 ;
END DESIGN
