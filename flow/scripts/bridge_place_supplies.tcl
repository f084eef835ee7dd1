# Bridge supplies before detailed placement

# Tie the supplies of the cells that placement repair added
global_connect
