u_no_such_cell
