s|^set cell_views .*|set cell_views $flow_home/platforms/ihp-sg13g2/lib|
