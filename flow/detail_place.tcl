# port buffers and repair cells from the placement steps join the supplies
global_connect
