# clock nets run on M5 and above, where the platform's single estimate is three times too resistive
set_wire_rc -clock -layer M5
