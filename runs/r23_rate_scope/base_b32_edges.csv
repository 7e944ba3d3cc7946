dests,len_min,len_max,fence_every,start,seed,rate_pct,messages_per_batch,error
1,1,1,1,after1,1,41.775,1.0,
1,1,1,1,after1,2,41.783,1.0,
1,1,1,1,after8,1,46.992,1.0,
1,1,1,1,after8,2,46.992,1.0,
1,1,1,1,reset,1,41.775,1.0,
1,1,1,1,reset,2,41.783,1.0,
1,1,1,8,after1,1,100.0,8.0,
1,1,1,8,after1,2,100.0,8.0,
1,1,1,8,after8,1,69.608,3.664,
1,1,1,8,after8,2,69.6,3.664,
1,1,1,8,reset,1,100.0,7.999,
1,1,1,8,reset,2,100.0,7.999,
1,1,1,32,after1,1,100.0,15.999,
1,1,1,32,after1,2,100.0,15.999,
1,1,1,32,after8,1,100.0,11.292,
1,1,1,32,after8,2,97.175,6.716,
1,1,1,32,reset,1,100.0,15.999,
1,1,1,32,reset,2,100.0,15.999,
1,1,1,64,after1,1,100.0,15.999,
1,1,1,64,after1,2,100.0,15.999,
1,1,1,64,after8,1,100.0,11.292,
1,1,1,64,after8,2,100.0,8.68,
1,1,1,64,reset,1,100.0,15.999,
1,1,1,64,reset,2,100.0,15.999,
1,1,1,72,after1,1,100.0,13.02,
1,1,1,72,after1,2,100.0,13.108,
1,1,1,72,after8,1,100.0,9.809,
1,1,1,72,after8,2,100.0,9.811,
1,1,1,72,reset,1,100.0,13.025,
1,1,1,72,reset,2,100.0,13.156,
1,1,1,96,after1,1,100.0,15.999,
1,1,1,96,after1,2,100.0,15.999,
1,1,1,96,after8,1,100.0,11.292,
1,1,1,96,after8,2,100.0,9.552,
1,1,1,96,reset,1,100.0,15.999,
1,1,1,96,reset,2,100.0,15.999,
1,1,2,8,after1,1,93.333,5.479,
1,1,2,8,after1,2,91.508,5.263,
1,1,2,8,after8,1,93.317,3.906,
1,1,2,8,after8,2,91.583,3.791,
1,1,2,8,reset,1,92.892,4.352,
1,1,2,8,reset,2,92.367,4.217,
1,1,2,12,after1,1,99.217,7.141,
1,1,2,12,after1,2,99.583,7.187,
1,1,2,12,after8,1,99.033,4.827,
1,1,2,12,after8,2,99.317,4.864,
1,1,2,12,reset,1,98.983,5.619,
1,1,2,12,reset,2,99.608,5.644,
1,1,2,64,after1,1,100.0,11.329,
1,1,2,64,after1,2,100.0,11.411,
1,1,2,64,after8,1,100.0,7.075,
1,1,2,64,after8,2,100.0,7.222,
1,1,2,64,reset,1,100.0,9.41,
1,1,2,64,reset,2,100.0,9.379,
1,1,3,6,after1,1,93.108,4.446,
1,1,3,6,after1,2,92.808,4.46,
1,1,3,6,after8,1,91.725,3.196,
1,1,3,6,after8,2,92.825,3.277,
1,1,3,6,reset,1,92.392,3.525,
1,1,3,6,reset,2,92.358,3.455,
1,1,8,1,after1,1,79.917,1.0,
1,1,8,1,after1,2,80.217,1.0,
1,1,8,1,after8,1,79.775,1.0,
1,1,8,1,after8,2,79.95,1.0,
1,1,8,1,reset,1,79.825,1.0,
1,1,8,1,reset,2,80.05,1.0,
1,1,8,2,after1,1,96.408,1.954,
1,1,8,2,after1,2,95.642,1.942,
1,1,8,2,after8,1,96.383,1.933,
1,1,8,2,after8,2,95.65,1.92,
1,1,8,2,reset,1,96.533,1.902,
1,1,8,2,reset,2,95.533,1.878,
1,1,8,4,after1,1,97.317,3.174,
1,1,8,4,after1,2,96.792,3.145,
1,1,8,4,after8,1,97.433,2.296,
1,1,8,4,after8,2,96.683,2.276,
1,1,8,4,reset,1,96.842,2.388,
1,1,8,4,reset,2,96.35,2.334,
1,1,8,6,after1,1,99.925,4.289,
1,1,8,6,after1,2,99.492,4.294,
1,1,8,6,after8,1,99.675,2.522,
1,1,8,6,after8,2,99.417,2.551,
1,1,8,6,reset,1,99.825,2.777,
1,1,8,6,reset,2,99.808,2.803,
1,1,8,8,after1,1,100.0,5.129,
1,1,8,8,after1,2,99.967,5.159,
1,1,8,8,after8,1,100.0,2.695,
1,1,8,8,after8,2,99.958,2.694,
1,1,8,8,reset,1,99.942,3.021,
1,1,8,8,reset,2,99.942,2.978,
1,1,8,64,after1,1,100.0,7.849,
1,1,8,64,after1,2,100.0,7.901,
1,1,8,64,after8,1,100.0,3.236,
1,1,8,64,after8,2,100.0,3.244,
1,1,8,64,reset,1,100.0,3.936,
1,1,8,64,reset,2,100.0,3.926,
1,2,2,12,after1,1,93.992,5.988,
1,2,2,12,after1,2,93.983,5.972,
1,2,2,12,after8,1,93.983,3.58,
1,2,2,12,after8,2,93.975,3.598,
1,2,2,12,reset,1,93.975,4.01,
1,2,2,12,reset,2,93.983,4.01,
1,2,2,20,after1,1,98.458,5.648,
1,2,2,20,after1,2,98.458,5.648,
1,2,2,20,after8,1,100.0,5.15,
1,2,2,20,after8,2,98.458,4.283,
1,2,2,20,reset,1,98.458,5.01,
1,2,2,20,reset,2,98.458,5.01,
1,2,2,32,after1,1,100.0,10.464,
1,2,2,32,after1,2,100.0,10.464,
1,2,2,32,after8,1,100.0,6.042,
1,2,2,32,after8,2,100.0,6.038,
1,2,2,32,reset,1,100.0,7.999,
1,2,2,32,reset,2,100.0,7.999,
1,2,2,36,after1,1,100.0,8.183,
1,2,2,36,after1,2,100.0,8.246,
1,2,2,36,after8,1,100.0,5.537,
1,2,2,36,after8,2,100.0,5.55,
1,2,2,36,reset,1,100.0,7.062,
1,2,2,36,reset,2,100.0,7.047,
1,2,2,48,after1,1,100.0,10.431,
1,2,2,48,after1,2,100.0,10.415,
1,2,2,48,after8,1,100.0,6.038,
1,2,2,48,after8,2,100.0,6.033,
1,2,2,48,reset,1,100.0,7.999,
1,2,2,48,reset,2,100.0,7.999,
1,3,3,22,after1,1,100.0,6.483,
1,3,3,22,after1,2,100.0,6.651,
1,3,3,22,after8,1,100.0,4.063,
1,3,3,22,after8,2,100.0,4.073,
1,3,3,22,reset,1,100.0,5.001,
1,3,3,22,reset,2,100.0,4.999,
1,3,3,24,after1,1,100.0,7.099,
1,3,3,24,after1,2,100.0,7.136,
1,3,3,24,after8,1,100.0,4.598,
1,3,3,24,after8,2,100.0,4.598,
1,3,3,24,reset,1,100.0,5.999,
1,3,3,24,reset,2,100.0,5.999,
1,3,3,32,after1,1,100.0,8.015,
1,3,3,32,after1,2,100.0,8.001,
1,3,3,32,after8,1,100.0,3.947,
1,3,3,32,after8,2,100.0,3.942,
1,3,3,32,reset,1,100.0,4.765,
1,3,3,32,reset,2,100.0,4.787,
1,4,4,6,after1,1,93.992,3.609,
1,4,4,6,after1,2,93.992,3.594,
1,4,4,6,after8,1,93.992,2.01,
1,4,4,6,after8,2,93.975,2.006,
1,4,4,6,reset,1,93.983,2.065,
1,4,4,6,reset,2,93.983,2.073,
1,4,4,10,after1,1,98.458,4.829,
1,4,4,10,after1,2,98.458,4.843,
1,4,4,10,after8,1,98.467,2.409,
1,4,4,10,after8,2,98.467,2.415,
1,4,4,10,reset,1,98.483,2.581,
1,4,4,10,reset,2,98.458,2.522,
1,4,4,16,after1,1,100.0,7.685,
1,4,4,16,after1,2,100.0,7.685,
1,4,4,16,after8,1,100.0,3.353,
1,4,4,16,after8,2,100.0,3.353,
1,4,4,16,reset,1,100.0,3.999,
1,4,4,16,reset,2,100.0,3.999,
1,4,4,18,after1,1,100.0,4.702,
1,4,4,18,after1,2,100.0,4.697,
1,4,4,18,after8,1,100.0,3.107,
1,4,4,18,after8,2,100.0,3.102,
1,4,4,18,reset,1,100.0,3.581,
1,4,4,18,reset,2,100.0,3.578,
1,4,4,24,after1,1,100.0,6.121,
1,4,4,24,after1,2,100.0,6.17,
1,4,4,24,after8,1,100.0,3.353,
1,4,4,24,after8,2,100.0,3.353,
1,4,4,24,reset,1,100.0,3.999,
1,4,4,24,reset,2,100.0,3.999,
1,5,5,10,after1,1,100.0,5.955,
1,5,5,10,after1,2,100.0,5.947,
1,5,5,10,after8,1,98.067,2.362,
1,5,5,10,after8,2,100.0,2.833,
1,5,5,10,reset,1,98.075,2.515,
1,5,5,10,reset,2,98.067,2.518,
1,5,5,13,after1,1,100.0,6.44,
1,5,5,13,after1,2,100.0,6.44,
1,5,5,13,after8,1,100.0,2.677,
1,5,5,13,after8,2,100.0,2.673,
1,5,5,13,reset,1,100.0,3.081,
1,5,5,13,reset,2,100.0,3.087,
1,5,5,15,after1,1,100.0,7.694,
1,5,5,15,after1,2,100.0,7.708,
1,5,5,15,after8,1,100.0,3.057,
1,5,5,15,after8,2,100.0,3.042,
1,5,5,15,reset,1,100.0,3.749,
1,5,5,15,reset,2,100.0,3.749,
1,5,5,20,after1,1,100.0,5.432,
1,5,5,20,after1,2,100.0,5.432,
1,5,5,20,after8,1,100.0,3.248,
1,5,5,20,after8,2,100.0,3.257,
1,5,5,20,reset,1,100.0,3.999,
1,5,5,20,reset,2,100.0,3.999,
1,6,6,11,after1,1,100.0,5.945,
1,6,6,11,after1,2,100.0,5.941,
1,6,6,11,after8,1,100.0,2.412,
1,6,6,11,after8,2,100.0,2.408,
1,6,6,11,reset,1,100.0,2.749,
1,6,6,11,reset,2,100.0,2.749,
1,6,6,12,after1,1,100.0,6.489,
1,6,6,12,after1,2,100.0,6.509,
1,6,6,12,after8,1,100.0,2.645,
1,6,6,12,after8,2,100.0,2.645,
1,6,6,12,reset,1,100.0,2.999,
1,6,6,12,reset,2,100.0,2.999,
1,6,6,16,after1,1,100.0,6.746,
1,6,6,16,after1,2,100.0,6.734,
1,6,6,16,after8,1,100.0,2.436,
1,6,6,16,after8,2,100.0,2.438,
1,6,6,16,reset,1,100.0,2.648,
1,6,6,16,reset,2,100.0,2.651,
1,7,7,10,after1,1,100.0,5.576,
1,7,7,10,after1,2,100.0,5.576,
1,7,7,10,after8,1,100.0,2.288,
1,7,7,10,after8,2,100.0,2.29,
1,7,7,10,reset,1,100.0,2.444,
1,7,7,10,reset,2,100.0,2.438,
1,7,7,11,after1,1,100.0,6.234,
1,7,7,11,after1,2,100.0,6.234,
1,7,7,11,after8,1,100.0,2.379,
1,7,7,11,after8,2,100.0,2.375,
1,7,7,11,reset,1,100.0,2.75,
1,7,7,11,reset,2,100.0,2.75,
1,7,7,14,after1,1,100.0,7.034,
1,7,7,14,after1,2,100.0,7.034,
1,7,7,14,after8,1,100.0,2.502,
1,7,7,14,after8,2,100.0,2.502,
1,7,7,14,reset,1,100.0,2.799,
1,7,7,14,reset,2,100.0,2.799,
1,8,8,3,after1,1,90.525,2.27,
1,8,8,3,after1,2,90.517,2.27,
1,8,8,3,after8,1,90.5,1.5,
1,8,8,3,after8,2,90.492,1.5,
1,8,8,3,reset,1,90.517,1.501,
1,8,8,3,reset,2,90.525,1.501,
1,8,8,8,after1,1,100.0,4.823,
1,8,8,8,after1,2,100.0,4.823,
1,8,8,8,after8,1,100.0,1.999,
1,8,8,8,after8,2,100.0,1.999,
1,8,8,8,reset,1,100.0,1.999,
1,8,8,8,reset,2,100.0,1.999,
1,8,8,9,after1,1,100.0,4.659,
1,8,8,9,after1,2,100.0,4.66,
1,8,8,9,after8,1,100.0,1.801,
1,8,8,9,after8,2,100.0,1.801,
1,8,8,9,reset,1,100.0,1.801,
1,8,8,9,reset,2,100.0,1.801,
1,8,8,12,after1,1,100.0,5.64,
1,8,8,12,after1,2,100.0,5.636,
1,8,8,12,after8,1,100.0,1.999,
1,8,8,12,after8,2,100.0,1.999,
1,8,8,12,reset,1,100.0,1.999,
1,8,8,12,reset,2,100.0,1.999,
2,1,1,1,after1,1,64.833,1.0,
2,1,1,1,after1,2,64.258,1.0,
2,1,1,1,after8,1,64.533,1.0,
2,1,1,1,after8,2,65.617,1.0,
2,1,1,1,reset,1,65.325,1.0,
2,1,1,1,reset,2,64.333,1.0,
2,1,1,2,after1,1,78.692,1.341,
2,1,1,2,after1,2,78.683,1.335,
2,1,1,2,after8,1,78.808,1.338,
2,1,1,2,after8,2,79.283,1.34,
2,1,1,2,reset,1,78.258,1.338,
2,1,1,2,reset,2,77.692,1.338,
2,1,1,3,after1,1,85.542,1.714,
2,1,1,3,after1,2,85.55,1.714,
2,1,1,3,after8,1,84.992,1.68,
2,1,1,3,after8,2,85.342,1.68,
2,1,1,3,reset,1,85.517,1.713,
2,1,1,3,reset,2,85.325,1.713,
2,1,1,4,after1,1,90.6,2.123,
2,1,1,4,after1,2,89.9,2.118,
2,1,1,4,after8,1,90.225,2.057,
2,1,1,4,after8,2,90.083,2.058,
2,1,1,4,reset,1,90.8,2.127,
2,1,1,4,reset,2,90.258,2.116,
2,1,1,5,after1,1,94.525,2.544,
2,1,1,5,after1,2,94.3,2.539,
2,1,1,5,after8,1,94.925,2.429,
2,1,1,5,after8,2,94.175,2.408,
2,1,1,5,reset,1,94.817,2.545,
2,1,1,5,reset,2,94.142,2.534,
2,1,1,6,after1,1,99.492,3.018,
2,1,1,6,after1,2,99.808,3.019,
2,1,1,6,after8,1,99.192,2.851,
2,1,1,6,after8,2,100.0,2.864,
2,1,1,6,reset,1,99.6,3.016,
2,1,1,6,reset,2,99.808,3.016,
2,1,1,8,after1,1,100.0,3.91,
2,1,1,8,after1,2,100.0,3.896,
2,1,1,8,after8,1,100.0,3.595,
2,1,1,8,after8,2,100.0,3.603,
2,1,1,8,reset,1,100.0,3.914,
2,1,1,8,reset,2,100.0,3.9,
2,1,2,8,after1,1,100.0,3.841,
2,1,2,8,after1,2,100.0,3.821,
2,1,2,8,after8,1,100.0,3.423,
2,1,2,8,after8,2,100.0,3.399,
2,1,2,8,reset,1,100.0,3.773,
2,1,2,8,reset,2,100.0,3.798,
2,1,8,8,after1,1,100.0,3.263,
2,1,8,8,after1,2,100.0,3.258,
2,1,8,8,after8,1,100.0,2.281,
2,1,8,8,after8,2,100.0,2.298,
2,1,8,8,reset,1,100.0,2.546,
2,1,8,8,reset,2,100.0,2.48,
2,2,2,4,after1,1,100.0,2.118,
2,2,2,4,after1,2,100.0,2.113,
2,2,2,4,after8,1,100.0,2.019,
2,2,2,4,after8,2,100.0,2.026,
2,2,2,4,reset,1,100.0,2.103,
2,2,2,4,reset,2,100.0,2.105,
2,4,4,2,after1,1,100.0,1.333,
2,4,4,2,after1,2,100.0,1.328,
2,4,4,2,after8,1,100.0,1.326,
2,4,4,2,after8,2,100.0,1.339,
2,4,4,2,reset,1,100.0,1.318,
2,4,4,2,reset,2,100.0,1.323,
2,8,8,1,after1,1,100.0,1.0,
2,8,8,1,after1,2,100.0,1.0,
2,8,8,1,after8,1,100.0,1.0,
2,8,8,1,after8,2,100.0,1.0,
2,8,8,1,reset,1,100.0,1.0,
2,8,8,1,reset,2,100.0,1.0,
3,1,1,8,after1,1,100.0,2.719,
3,1,1,8,after1,2,100.0,2.724,
3,1,1,8,after8,1,100.0,2.602,
3,1,1,8,after8,2,100.0,2.606,
3,1,1,8,reset,1,100.0,2.716,
3,1,1,8,reset,2,100.0,2.733,
3,1,2,8,after1,1,100.0,2.706,
3,1,2,8,after1,2,100.0,2.7,
3,1,2,8,after8,1,100.0,2.544,
3,1,2,8,after8,2,100.0,2.533,
3,1,2,8,reset,1,100.0,2.722,
3,1,2,8,reset,2,100.0,2.697,
3,1,8,8,after1,1,100.0,2.575,
3,1,8,8,after1,2,100.0,2.58,
3,1,8,8,after8,1,100.0,2.17,
3,1,8,8,after8,2,100.0,2.163,
3,1,8,8,reset,1,100.0,2.386,
3,1,8,8,reset,2,100.0,2.39,
3,2,2,4,after1,1,100.0,1.653,
3,2,2,4,after1,2,100.0,1.655,
3,2,2,4,after8,1,100.0,1.612,
3,2,2,4,after8,2,100.0,1.612,
3,2,2,4,reset,1,100.0,1.63,
3,2,2,4,reset,2,100.0,1.649,
3,4,4,2,after1,1,100.0,1.2,
3,4,4,2,after1,2,100.0,1.204,
3,4,4,2,after8,1,100.0,1.2,
3,4,4,2,after8,2,100.0,1.212,
3,4,4,2,reset,1,100.0,1.208,
3,4,4,2,reset,2,100.0,1.206,
3,8,8,1,after1,1,100.0,1.0,
3,8,8,1,after1,2,100.0,1.0,
3,8,8,1,after8,1,100.0,1.0,
3,8,8,1,after8,2,100.0,1.0,
3,8,8,1,reset,1,100.0,1.0,
3,8,8,1,reset,2,100.0,1.0,
4,1,1,8,after1,1,100.0,2.157,
4,1,1,8,after1,2,100.0,2.175,
4,1,1,8,after8,1,100.0,2.089,
4,1,1,8,after8,2,100.0,2.12,
4,1,1,8,reset,1,100.0,2.16,
4,1,1,8,reset,2,100.0,2.175,
4,1,2,8,after1,1,100.0,2.163,
4,1,2,8,after1,2,100.0,2.174,
4,1,2,8,after8,1,100.0,2.103,
4,1,2,8,after8,2,100.0,2.106,
4,1,2,8,reset,1,100.0,2.193,
4,1,2,8,reset,2,100.0,2.19,
4,1,8,8,after1,1,100.0,2.111,
4,1,8,8,after1,2,100.0,2.132,
4,1,8,8,after8,1,100.0,1.939,
4,1,8,8,after8,2,100.0,1.941,
4,1,8,8,reset,1,100.0,2.082,
4,1,8,8,reset,2,100.0,2.075,
4,2,2,4,after1,1,100.0,1.452,
4,2,2,4,after1,2,100.0,1.441,
4,2,2,4,after8,1,100.0,1.43,
4,2,2,4,after8,2,100.0,1.446,
4,2,2,4,reset,1,100.0,1.471,
4,2,2,4,reset,2,100.0,1.455,
4,4,4,2,after1,1,100.0,1.142,
4,4,4,2,after1,2,100.0,1.152,
4,4,4,2,after8,1,100.0,1.141,
4,4,4,2,after8,2,100.0,1.133,
4,4,4,2,reset,1,100.0,1.136,
4,4,4,2,reset,2,100.0,1.142,
4,8,8,1,after1,1,100.0,1.0,
4,8,8,1,after1,2,100.0,1.0,
4,8,8,1,after8,1,100.0,1.0,
4,8,8,1,after8,2,100.0,1.0,
4,8,8,1,reset,1,100.0,1.0,
4,8,8,1,reset,2,100.0,1.0,
8,1,1,8,after1,1,100.0,1.505,
8,1,1,8,after1,2,100.0,1.5,
8,1,1,8,after8,1,100.0,1.497,
8,1,1,8,after8,2,100.0,1.478,
8,1,1,8,reset,1,100.0,1.497,
8,1,1,8,reset,2,100.0,1.495,
8,1,2,8,after1,1,100.0,1.487,
8,1,2,8,after1,2,100.0,1.509,
8,1,2,8,after8,1,100.0,1.473,
8,1,2,8,after8,2,100.0,1.489,
8,1,2,8,reset,1,100.0,1.515,
8,1,2,8,reset,2,100.0,1.515,
8,1,8,8,after1,1,100.0,1.493,
8,1,8,8,after1,2,100.0,1.508,
8,1,8,8,after8,1,100.0,1.48,
8,1,8,8,after8,2,100.0,1.483,
8,1,8,8,reset,1,100.0,1.526,
8,1,8,8,reset,2,100.0,1.501,
8,2,2,4,after1,1,100.0,1.2,
8,2,2,4,after1,2,100.0,1.206,
8,2,2,4,after8,1,100.0,1.203,
8,2,2,4,after8,2,100.0,1.2,
8,2,2,4,reset,1,100.0,1.207,
8,2,2,4,reset,2,100.0,1.207,
8,4,4,2,after1,1,100.0,1.068,
8,4,4,2,after1,2,100.0,1.068,
8,4,4,2,after8,1,100.0,1.066,
8,4,4,2,after8,2,100.0,1.065,
8,4,4,2,reset,1,100.0,1.061,
8,4,4,2,reset,2,100.0,1.065,
8,8,8,1,after1,1,100.0,1.0,
8,8,8,1,after1,2,100.0,1.0,
8,8,8,1,after8,1,100.0,1.0,
8,8,8,1,after8,2,100.0,1.0,
8,8,8,1,reset,1,100.0,1.0,
8,8,8,1,reset,2,100.0,1.0,
16,1,1,1,after1,1,75.117,1.0,
16,1,1,1,after1,2,75.142,1.0,
16,1,1,1,after8,1,75.133,1.0,
16,1,1,1,after8,2,75.125,1.0,
16,1,1,1,reset,1,75.033,1.0,
16,1,1,1,reset,2,75.142,1.0,
16,1,1,2,after1,1,91.892,1.036,
16,1,1,2,after1,2,91.8,1.033,
16,1,1,2,after8,1,91.708,1.032,
16,1,1,2,after8,2,91.758,1.032,
16,1,1,2,reset,1,91.85,1.035,
16,1,1,2,reset,2,91.775,1.032,
16,1,1,3,after1,1,97.867,1.066,
16,1,1,3,after1,2,97.442,1.062,
16,1,1,3,after8,1,97.183,1.06,
16,1,1,3,after8,2,97.292,1.062,
16,1,1,3,reset,1,97.7,1.063,
16,1,1,3,reset,2,97.575,1.063,
16,1,1,8,after1,1,100.0,1.23,
16,1,1,8,after1,2,100.0,1.227,
16,1,1,8,after8,1,100.0,1.238,
16,1,1,8,after8,2,100.0,1.227,
16,1,1,8,reset,1,100.0,1.227,
16,1,1,8,reset,2,100.0,1.225,
16,1,2,8,after1,1,100.0,1.222,
16,1,2,8,after1,2,100.0,1.225,
16,1,2,8,after8,1,100.0,1.217,
16,1,2,8,after8,2,100.0,1.223,
16,1,2,8,reset,1,100.0,1.244,
16,1,2,8,reset,2,100.0,1.227,
16,1,8,8,after1,1,100.0,1.229,
16,1,8,8,after1,2,100.0,1.233,
16,1,8,8,after8,1,100.0,1.233,
16,1,8,8,after8,2,100.0,1.24,
16,1,8,8,reset,1,100.0,1.244,
16,1,8,8,reset,2,100.0,1.241,
16,2,2,4,after1,1,100.0,1.1,
16,2,2,4,after1,2,100.0,1.092,
16,2,2,4,after8,1,100.0,1.09,
16,2,2,4,after8,2,100.0,1.103,
16,2,2,4,reset,1,100.0,1.095,
16,2,2,4,reset,2,100.0,1.098,
16,4,4,2,after1,1,100.0,1.035,
16,4,4,2,after1,2,100.0,1.03,
16,4,4,2,after8,1,100.0,1.033,
16,4,4,2,after8,2,100.0,1.033,
16,4,4,2,reset,1,100.0,1.03,
16,4,4,2,reset,2,100.0,1.031,
16,8,8,1,after1,1,100.0,1.0,
16,8,8,1,after1,2,100.0,1.0,
16,8,8,1,after8,1,100.0,1.0,
16,8,8,1,after8,2,100.0,1.0,
16,8,8,1,reset,1,100.0,1.0,
16,8,8,1,reset,2,100.0,1.0,
17,1,4,64,after1,1,100.0,3.635,
17,1,4,64,after1,2,100.0,3.631,
17,1,4,64,after8,1,100.0,3.097,
17,1,4,64,after8,2,100.0,3.097,
17,1,4,64,reset,1,100.0,3.458,
17,1,4,64,reset,2,100.0,3.567,
17,1,4,128,after1,1,100.0,5.751,
17,1,4,128,after1,2,100.0,5.851,
17,1,4,128,after8,1,100.0,3.925,
17,1,4,128,after8,2,100.0,3.944,
17,1,4,128,reset,1,100.0,4.699,
17,1,4,128,reset,2,100.0,4.67,
17,1,4,256,after1,1,100.0,7.112,
17,1,4,256,after1,2,100.0,7.181,
17,1,4,256,after8,1,100.0,4.465,
17,1,4,256,after8,2,100.0,4.516,
17,1,4,256,reset,1,100.0,5.444,
17,1,4,256,reset,2,100.0,5.609,
17,1,8,64,after1,1,100.0,3.294,
17,1,8,64,after1,2,100.0,3.345,
17,1,8,64,after8,1,100.0,2.444,
17,1,8,64,after8,2,100.0,2.456,
17,1,8,64,reset,1,100.0,2.727,
17,1,8,64,reset,2,100.0,2.76,
17,2,4,64,after1,1,100.0,3.552,
17,2,4,64,after1,2,100.0,3.601,
17,2,4,64,after8,1,100.0,2.983,
17,2,4,64,after8,2,100.0,2.974,
17,2,4,64,reset,1,100.0,3.334,
17,2,4,64,reset,2,100.0,3.37,
17,2,4,128,after1,1,100.0,5.56,
17,2,4,128,after1,2,100.0,5.62,
17,2,4,128,after8,1,100.0,3.572,
17,2,4,128,after8,2,100.0,3.597,
17,2,4,128,reset,1,100.0,4.281,
17,2,4,128,reset,2,100.0,4.258,
17,2,4,256,after1,1,100.0,6.797,
17,2,4,256,after1,2,100.0,6.829,
17,2,4,256,after8,1,100.0,3.939,
17,2,4,256,after8,2,100.0,3.946,
17,2,4,256,reset,1,100.0,4.79,
17,2,4,256,reset,2,100.0,4.948,
17,3,3,64,after1,1,100.0,3.598,
17,3,3,64,after1,2,100.0,3.655,
17,3,3,64,after8,1,100.0,3.03,
17,3,3,64,after8,2,100.0,3.044,
17,3,3,64,reset,1,100.0,3.503,
17,3,3,64,reset,2,100.0,3.436,
17,3,3,128,after1,1,100.0,5.681,
17,3,3,128,after1,2,100.0,5.748,
17,3,3,128,after8,1,100.0,3.599,
17,3,3,128,after8,2,100.0,3.547,
17,3,3,128,reset,1,100.0,4.433,
17,3,3,128,reset,2,100.0,4.417,
17,3,3,256,after1,1,100.0,6.899,
17,3,3,256,after1,2,100.0,6.992,
17,3,3,256,after8,1,100.0,4.086,
17,3,3,256,after8,2,100.0,4.041,
17,3,3,256,reset,1,100.0,5.079,
17,3,3,256,reset,2,100.0,5.051,
17,4,4,64,after1,1,100.0,3.305,
17,4,4,64,after1,2,100.0,3.338,
17,4,4,64,after8,1,100.0,2.514,
17,4,4,64,after8,2,100.0,2.509,
17,4,4,64,reset,1,100.0,2.799,
17,4,4,64,reset,2,100.0,2.868,
17,4,4,256,after1,1,100.0,6.011,
17,4,4,256,after1,2,100.0,6.091,
17,4,4,256,after8,1,100.0,3.07,
17,4,4,256,after8,2,100.0,3.076,
17,4,4,256,reset,1,100.0,3.613,
17,4,4,256,reset,2,100.0,3.628,
24,1,1,96,after1,1,99.975,4.001,
24,1,1,96,after1,2,99.858,3.955,
24,1,1,96,after8,1,100.0,3.676,
24,1,1,96,after8,2,99.933,3.668,
24,1,1,96,reset,1,100.0,4.015,
24,1,1,96,reset,2,99.825,3.963,
24,1,1,128,after1,1,100.0,5.082,
24,1,1,128,after1,2,99.958,5.035,
24,1,1,128,after8,1,99.908,4.522,
24,1,1,128,after8,2,99.825,4.511,
24,1,1,128,reset,1,100.0,5.049,
24,1,1,128,reset,2,99.958,5.026,
24,1,1,256,after1,1,99.833,6.909,
24,1,1,256,after1,2,100.0,6.944,
24,1,1,256,after8,1,100.0,5.949,
24,1,1,256,after8,2,99.975,5.851,
24,1,1,256,reset,1,100.0,6.975,
24,1,1,256,reset,2,99.908,6.943,
24,1,4,64,after1,1,100.0,2.807,
24,1,4,64,after1,2,100.0,2.784,
24,1,4,64,after8,1,100.0,2.56,
24,1,4,64,after8,2,100.0,2.54,
24,1,4,64,reset,1,100.0,2.798,
24,1,4,64,reset,2,100.0,2.762,
24,1,4,128,after1,1,100.0,4.534,
24,1,4,128,after1,2,100.0,4.563,
24,1,4,128,after8,1,100.0,3.549,
24,1,4,128,after8,2,100.0,3.513,
24,1,4,128,reset,1,100.0,4.079,
24,1,4,128,reset,2,100.0,4.315,
24,1,4,256,after1,1,100.0,6.027,
24,1,4,256,after1,2,100.0,5.955,
24,1,4,256,after8,1,100.0,4.191,
24,1,4,256,after8,2,100.0,4.193,
24,1,4,256,reset,1,100.0,5.209,
24,1,4,256,reset,2,100.0,5.069,
24,1,8,64,after1,1,100.0,2.645,
24,1,8,64,after1,2,100.0,2.647,
24,1,8,64,after8,1,100.0,2.18,
24,1,8,64,after8,2,100.0,2.219,
24,1,8,64,reset,1,100.0,2.433,
24,1,8,64,reset,2,100.0,2.36,
24,2,2,96,after1,1,100.0,3.94,
24,2,2,96,after1,2,100.0,3.924,
24,2,2,96,after8,1,100.0,3.458,
24,2,2,96,after8,2,100.0,3.426,
24,2,2,96,reset,1,100.0,3.882,
24,2,2,96,reset,2,100.0,3.861,
24,2,2,128,after1,1,100.0,4.794,
24,2,2,128,after1,2,100.0,4.747,
24,2,2,128,after8,1,100.0,3.902,
24,2,2,128,after8,2,100.0,3.928,
24,2,2,128,reset,1,100.0,4.667,
24,2,2,128,reset,2,100.0,4.631,
24,2,2,256,after1,1,100.0,6.336,
24,2,2,256,after1,2,100.0,6.238,
24,2,2,256,after8,1,100.0,4.66,
24,2,2,256,after8,2,100.0,4.655,
24,2,2,256,reset,1,100.0,5.811,
24,2,2,256,reset,2,100.0,5.726,
24,2,4,64,after1,1,100.0,2.799,
24,2,4,64,after1,2,100.0,2.774,
24,2,4,64,after8,1,100.0,2.496,
24,2,4,64,after8,2,100.0,2.474,
24,2,4,64,reset,1,100.0,2.749,
24,2,4,64,reset,2,100.0,2.742,
24,2,4,128,after1,1,100.0,4.441,
24,2,4,128,after1,2,100.0,4.361,
24,2,4,128,after8,1,100.0,3.27,
24,2,4,128,after8,2,100.0,3.249,
24,2,4,128,reset,1,100.0,3.808,
24,2,4,128,reset,2,100.0,3.792,
24,2,4,256,after1,1,100.0,5.727,
24,2,4,256,after1,2,100.0,5.685,
24,2,4,256,after8,1,100.0,3.769,
24,2,4,256,after8,2,100.0,3.746,
24,2,4,256,reset,1,100.0,4.501,
24,2,4,256,reset,2,100.0,4.55,
24,3,3,64,after1,1,100.0,2.785,
24,3,3,64,after1,2,100.0,2.795,
24,3,3,64,after8,1,100.0,2.523,
24,3,3,64,after8,2,100.0,2.503,
24,3,3,64,reset,1,100.0,2.787,
24,3,3,64,reset,2,100.0,2.789,
24,3,3,128,after1,1,100.0,4.529,
24,3,3,128,after1,2,100.0,4.502,
24,3,3,128,after8,1,100.0,3.335,
24,3,3,128,after8,2,100.0,3.36,
24,3,3,128,reset,1,100.0,3.943,
24,3,3,128,reset,2,100.0,3.9,
24,3,3,256,after1,1,100.0,5.828,
24,3,3,256,after1,2,100.0,5.79,
24,3,3,256,after8,1,100.0,3.781,
24,3,3,256,after8,2,100.0,3.874,
24,3,3,256,reset,1,100.0,4.832,
24,3,3,256,reset,2,100.0,4.747,
24,4,4,64,after1,1,100.0,2.647,
24,4,4,64,after1,2,100.0,2.66,
24,4,4,64,after8,1,100.0,2.224,
24,4,4,64,after8,2,100.0,2.232,
24,4,4,64,reset,1,100.0,2.477,
24,4,4,64,reset,2,100.0,2.443,
24,4,4,256,after1,1,100.0,5.147,
24,4,4,256,after1,2,100.0,5.078,
24,4,4,256,after8,1,100.0,2.97,
24,4,4,256,after8,2,100.0,3.023,
24,4,4,256,reset,1,100.0,3.45,
24,4,4,256,reset,2,100.0,3.518,
32,1,1,1,after1,1,75.183,1.0,
32,1,1,1,after1,2,75.183,1.0,
32,1,1,1,after8,1,75.183,1.0,
32,1,1,1,after8,2,75.167,1.0,
32,1,1,1,reset,1,75.183,1.0,
32,1,1,1,reset,2,75.183,1.0,
32,1,1,2,after1,1,91.542,1.018,
32,1,1,2,after1,2,91.475,1.015,
32,1,1,2,after8,1,91.433,1.015,
32,1,1,2,after8,2,91.442,1.017,
32,1,1,2,reset,1,91.492,1.017,
32,1,1,2,reset,2,91.458,1.015,
32,1,1,3,after1,1,95.958,1.032,
32,1,1,3,after1,2,95.658,1.031,
32,1,1,3,after8,1,95.775,1.031,
32,1,1,3,after8,2,95.808,1.033,
32,1,1,3,reset,1,95.667,1.028,
32,1,1,3,reset,2,95.867,1.032,
32,1,1,96,after1,1,100.0,2.948,
32,1,1,96,after1,2,99.992,2.945,
32,1,1,96,after8,1,99.883,2.841,
32,1,1,96,after8,2,100.0,2.808,
32,1,1,96,reset,1,99.975,2.945,
32,1,1,96,reset,2,99.992,2.94,
32,1,1,128,after1,1,99.733,3.501,
32,1,1,128,after1,2,99.783,3.487,
32,1,1,128,after8,1,99.792,3.309,
32,1,1,128,after8,2,99.783,3.289,
32,1,1,128,reset,1,99.825,3.503,
32,1,1,128,reset,2,99.442,3.494,
32,1,1,256,after1,1,99.167,5.065,
32,1,1,256,after1,2,99.125,5.118,
32,1,1,256,after8,1,99.25,4.563,
32,1,1,256,after8,2,99.092,4.585,
32,1,1,256,reset,1,99.033,5.076,
32,1,1,256,reset,2,98.642,5.112,
32,1,4,64,after1,1,100.0,2.253,
32,1,4,64,after1,2,100.0,2.274,
32,1,4,64,after8,1,99.975,2.137,
32,1,4,64,after8,2,100.0,2.153,
32,1,4,64,reset,1,100.0,2.285,
32,1,4,64,reset,2,99.967,2.273,
32,1,4,128,after1,1,100.0,3.32,
32,1,4,128,after1,2,99.908,3.335,
32,1,4,128,after8,1,100.0,2.861,
32,1,4,128,after8,2,100.0,2.817,
32,1,4,128,reset,1,100.0,3.243,
32,1,4,128,reset,2,100.0,3.283,
32,1,4,256,after1,1,100.0,4.629,
32,1,4,256,after1,2,100.0,4.668,
32,1,4,256,after8,1,100.0,3.642,
32,1,4,256,after8,2,100.0,3.633,
32,1,4,256,reset,1,100.0,4.385,
32,1,4,256,reset,2,100.0,4.321,
32,1,8,64,after1,1,100.0,2.203,
32,1,8,64,after1,2,100.0,2.197,
32,1,8,64,after8,1,100.0,1.958,
32,1,8,64,after8,2,100.0,1.962,
32,1,8,64,reset,1,100.0,2.119,
32,1,8,64,reset,2,100.0,2.107,
32,2,2,96,after1,1,100.0,2.892,
32,2,2,96,after1,2,100.0,2.835,
32,2,2,96,after8,1,99.95,2.608,
32,2,2,96,after8,2,100.0,2.614,
32,2,2,96,reset,1,99.883,2.838,
32,2,2,96,reset,2,99.867,2.852,
32,2,2,128,after1,1,99.975,3.325,
32,2,2,128,after1,2,99.992,3.317,
32,2,2,128,after8,1,99.875,2.909,
32,2,2,128,after8,2,100.0,2.894,
32,2,2,128,reset,1,100.0,3.229,
32,2,2,128,reset,2,100.0,3.218,
32,2,2,256,after1,1,100.0,4.664,
32,2,2,256,after1,2,100.0,4.708,
32,2,2,256,after8,1,100.0,3.822,
32,2,2,256,after8,2,100.0,3.802,
32,2,2,256,reset,1,100.0,4.45,
32,2,2,256,reset,2,100.0,4.4,
32,2,4,64,after1,1,100.0,2.266,
32,2,4,64,after1,2,100.0,2.232,
32,2,4,64,after8,1,100.0,2.125,
32,2,4,64,after8,2,100.0,2.092,
32,2,4,64,reset,1,100.0,2.255,
32,2,4,64,reset,2,100.0,2.24,
32,2,4,128,after1,1,100.0,3.307,
32,2,4,128,after1,2,100.0,3.284,
32,2,4,128,after8,1,100.0,2.759,
32,2,4,128,after8,2,100.0,2.744,
32,2,4,128,reset,1,100.0,3.212,
32,2,4,128,reset,2,100.0,3.05,
32,2,4,256,after1,1,100.0,4.554,
32,2,4,256,after1,2,100.0,4.526,
32,2,4,256,after8,1,100.0,3.438,
32,2,4,256,after8,2,100.0,3.439,
32,2,4,256,reset,1,100.0,4.151,
32,2,4,256,reset,2,100.0,3.987,
32,3,3,64,after1,1,100.0,2.258,
32,3,3,64,after1,2,100.0,2.251,
32,3,3,64,after8,1,100.0,2.096,
32,3,3,64,after8,2,100.0,2.142,
32,3,3,64,reset,1,100.0,2.232,
32,3,3,64,reset,2,100.0,2.218,
32,3,3,128,after1,1,100.0,3.331,
32,3,3,128,after1,2,100.0,3.289,
32,3,3,128,after8,1,100.0,2.77,
32,3,3,128,after8,2,100.0,2.795,
32,3,3,128,reset,1,100.0,3.17,
32,3,3,128,reset,2,100.0,3.08,
32,3,3,256,after1,1,100.0,4.524,
32,3,3,256,after1,2,100.0,4.582,
32,3,3,256,after8,1,100.0,3.444,
32,3,3,256,after8,2,100.0,3.467,
32,3,3,256,reset,1,100.0,4.223,
32,3,3,256,reset,2,100.0,4.127,
32,4,4,64,after1,1,100.0,2.225,
32,4,4,64,after1,2,100.0,2.2,
32,4,4,64,after8,1,100.0,2.017,
32,4,4,64,after8,2,100.0,2.02,
32,4,4,64,reset,1,100.0,2.171,
32,4,4,64,reset,2,100.0,2.152,
32,4,4,256,after1,1,100.0,4.212,
32,4,4,256,after1,2,100.0,4.247,
32,4,4,256,after8,1,100.0,2.92,
32,4,4,256,after8,2,100.0,2.861,
32,4,4,256,reset,1,100.0,3.306,
32,4,4,256,reset,2,100.0,3.32,
