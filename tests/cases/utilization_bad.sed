# a floorplan whose 28 northernmost rows are gone, so the core is about 7% smaller
/^ROW ROW_\(3[89][0-9]\|40[0-9]\)[_ ]/d
