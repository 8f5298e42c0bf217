# cells that timing repair added join the supplies
global_connect
