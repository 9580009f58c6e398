+test=cases => +test=cases +then=so_behind
