# a setup arc on rst_n against clk, as the views of release 1.0 had
/^    pin("rst_n") {$/a\
      timing() {\
        related_pin : "clk";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("-150");\
        }\
        fall_constraint(scalar) {\
          values("-150");\
        }\
      }
