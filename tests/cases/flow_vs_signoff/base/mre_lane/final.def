VERSION 5.8 ;
DESIGN mre_lane ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
