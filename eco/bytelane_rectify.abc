strash
dch
amap
