# cells added since the power grid (port, scan, repair and placement buffers) onto the supplies
global_connect
