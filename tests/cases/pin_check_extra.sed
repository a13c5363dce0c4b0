# expect: extra strap of VDD on M9
# a strap between the two easternmost
/^    - VDD + NET VDD /,/+ FIXED /{
/+ PORT$/a\
        + LAYER M9 ( -11640 -118809 ) ( -10040 118809 )
}
