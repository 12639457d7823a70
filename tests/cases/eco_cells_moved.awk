# one spare cell of the ECO's DEF moved one site (54 nm) east
!moved && /^    - spare_[0-9]+_nand2 .* PLACED \( / {
    match($0, /PLACED \( [0-9]+ /)
    x = substr($0, RSTART + 9, RLENGTH - 10)
    $0 = substr($0, 1, RSTART + 8) (x + 54) substr($0, RSTART + RLENGTH - 1)
    moved = 1
}
{ print }
