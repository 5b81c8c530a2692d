# Every placed cell of the revision gets a 1 before its x coordinate, which moves it east.
/^COMPONENTS/,/^END COMPONENTS/ s/+ PLACED ( /+ PLACED ( 1/
