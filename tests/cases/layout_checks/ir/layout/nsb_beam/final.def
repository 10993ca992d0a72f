# test case: a layout that the IR-drop case reports name
VERSION 5.8 ;
DESIGN nsb_beam ;
END DESIGN
