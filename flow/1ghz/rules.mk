# the grade's targets in its work area
