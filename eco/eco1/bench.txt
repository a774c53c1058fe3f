+test=steep
