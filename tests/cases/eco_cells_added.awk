# one inverter added to the ECO's DEF, beside the first spare group
/^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " ($2 + 1) " ;"
    next
}
!added && /^    - spare_1_tie / {
    print
    print "    - eco_added_inverter INVx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;"
    added = 1
    next
}
{ print }
