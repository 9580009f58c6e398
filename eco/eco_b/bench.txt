+test=cases => +test=cases +then=admission
