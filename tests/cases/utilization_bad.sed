# a floorplan whose rows from ROW_380 northwards are gone, so the core is about a tenth smaller
/^ROW ROW_\(3[89][0-9]\|4[0-9][0-9]\)[_ ]/d
