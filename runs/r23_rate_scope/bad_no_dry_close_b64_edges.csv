dests,len_min,len_max,fence_every,start,seed,rate_pct,messages_per_batch,error
1,1,1,1,after1,1,41.775,1.0,
1,1,1,1,after8,1,41.767,1.0,
1,1,1,1,reset,1,41.775,1.0,
1,1,1,8,after1,1,86.75,8.0,
1,1,1,8,after8,1,86.75,6.645,
1,1,1,8,reset,1,86.75,7.999,
1,1,1,32,after1,1,100.0,15.999,
1,1,1,32,after8,1,100.0,11.292,
1,1,1,32,reset,1,100.0,15.999,
1,1,1,64,after1,1,100.0,15.999,
1,1,1,64,after8,1,100.0,11.292,
1,1,1,64,reset,1,100.0,15.999,
1,1,1,72,after1,1,100.0,14.4,
1,1,1,72,after8,1,100.0,10.52,
1,1,1,72,reset,1,100.0,14.406,
1,1,1,96,after1,1,100.0,15.999,
1,1,1,96,after8,1,100.0,11.292,
1,1,1,96,reset,1,100.0,15.999,
1,1,2,8,after1,1,96.0,7.999,
1,1,2,8,after8,1,95.992,6.34,
1,1,2,8,reset,1,95.9,7.999,
1,1,2,12,after1,1,80.092,8.544,
1,1,2,12,after8,1,80.042,5.456,
1,1,2,12,reset,1,79.358,6.899,
1,1,2,64,after1,1,100.0,11.951,
1,1,2,64,after8,1,100.0,7.516,
1,1,2,64,reset,1,100.0,10.165,
1,1,3,6,after1,1,95.925,5.999,
1,1,3,6,after8,1,95.9,4.897,
1,1,3,6,reset,1,95.65,5.999,
1,1,8,1,after1,1,72.225,1.0,
1,1,8,1,after8,1,72.008,1.0,
1,1,8,1,reset,1,72.225,1.0,
1,1,8,2,after1,1,87.35,2.0,
1,1,8,2,after8,1,87.642,1.999,
1,1,8,2,reset,1,87.542,1.999,
1,1,8,4,after1,1,94.05,3.524,
1,1,8,4,after8,1,94.458,2.713,
1,1,8,4,reset,1,94.35,3.064,
1,1,8,6,after1,1,93.292,4.464,
1,1,8,6,after8,1,93.042,2.771,
1,1,8,6,reset,1,92.883,3.139,
1,1,8,8,after1,1,99.225,5.344,
1,1,8,8,after8,1,99.342,2.934,
1,1,8,8,reset,1,98.808,3.403,
1,1,8,64,after1,1,100.0,7.935,
1,1,8,64,after8,1,100.0,3.263,
1,1,8,64,reset,1,100.0,4.001,
1,2,2,12,after1,1,90.508,7.918,
1,2,2,12,after8,1,90.5,4.849,
1,2,2,12,reset,1,90.5,5.999,
1,2,2,20,after1,1,100.0,7.712,
1,2,2,20,after8,1,100.0,5.326,
1,2,2,20,reset,1,100.0,6.666,
1,2,2,32,after1,1,100.0,10.456,
1,2,2,32,after8,1,100.0,6.056,
1,2,2,32,reset,1,100.0,7.999,
1,2,2,36,after1,1,100.0,8.788,
1,2,2,36,after8,1,100.0,5.629,
1,2,2,36,reset,1,100.0,7.201,
1,2,2,48,after1,1,100.0,10.456,
1,2,2,48,after8,1,100.0,6.056,
1,2,2,48,reset,1,100.0,7.999,
1,3,3,22,after1,1,100.0,7.464,
1,3,3,22,after8,1,100.0,4.346,
1,3,3,22,reset,1,100.0,5.501,
1,3,3,24,after1,1,100.0,8.258,
1,3,3,24,after8,1,100.0,4.605,
1,3,3,24,reset,1,100.0,5.999,
1,3,3,32,after1,1,100.0,8.624,
1,3,3,32,after8,1,100.0,4.258,
1,3,3,32,reset,1,100.0,5.335,
1,4,4,6,after1,1,90.517,4.304,
1,4,4,6,after8,1,90.5,2.713,
1,4,4,6,reset,1,90.5,2.999,
1,4,4,10,after1,1,100.0,5.636,
1,4,4,10,after8,1,100.0,2.951,
1,4,4,10,reset,1,100.0,3.332,
1,4,4,16,after1,1,100.0,7.691,
1,4,4,16,after8,1,100.0,3.353,
1,4,4,16,reset,1,100.0,3.999,
1,4,4,18,after1,1,100.0,5.377,
1,4,4,18,after8,1,100.0,3.116,
1,4,4,18,reset,1,100.0,3.6,
1,4,4,24,after1,1,100.0,6.804,
1,4,4,24,after8,1,100.0,3.353,
1,4,4,24,reset,1,100.0,3.999,
1,5,5,10,after1,1,100.0,5.958,
1,5,5,10,after8,1,100.0,2.89,
1,5,5,10,reset,1,100.0,3.333,
1,5,5,13,after1,1,98.258,6.682,
1,5,5,13,after8,1,98.258,2.77,
1,5,5,13,reset,1,98.258,3.254,
1,5,5,15,after1,1,100.0,7.723,
1,5,5,15,after8,1,100.0,3.057,
1,5,5,15,reset,1,100.0,3.749,
1,5,5,20,after1,1,100.0,6.402,
1,5,5,20,after8,1,100.0,3.257,
1,5,5,20,reset,1,100.0,3.999,
1,6,6,11,after1,1,100.0,5.863,
1,6,6,11,after8,1,100.0,2.432,
1,6,6,11,reset,1,100.0,2.749,
1,6,6,12,after1,1,100.0,6.449,
1,6,6,12,after8,1,100.0,2.649,
1,6,6,12,reset,1,100.0,2.999,
1,6,6,16,after1,1,100.0,6.772,
1,6,6,16,after8,1,100.0,2.451,
1,6,6,16,reset,1,100.0,2.67,
1,7,7,10,after1,1,100.0,5.538,
1,7,7,10,after8,1,100.0,2.328,
1,7,7,10,reset,1,100.0,2.502,
1,7,7,11,after1,1,100.0,6.146,
1,7,7,11,after8,1,100.0,2.402,
1,7,7,11,reset,1,100.0,2.75,
1,7,7,14,after1,1,100.0,7.027,
1,7,7,14,after8,1,100.0,2.504,
1,7,7,14,reset,1,100.0,2.799,
1,8,8,3,after1,1,90.5,2.271,
1,8,8,3,after8,1,90.5,1.5,
1,8,8,3,reset,1,90.517,1.501,
1,8,8,8,after1,1,100.0,4.609,
1,8,8,8,after8,1,100.0,1.999,
1,8,8,8,reset,1,100.0,1.999,
1,8,8,9,after1,1,100.0,4.512,
1,8,8,9,after8,1,100.0,1.801,
1,8,8,9,reset,1,100.0,1.801,
1,8,8,12,after1,1,100.0,5.571,
1,8,8,12,after8,1,100.0,1.999,
1,8,8,12,reset,1,100.0,1.999,
2,1,1,1,after1,1,66.475,1.0,
2,1,1,1,after8,1,66.058,1.0,
2,1,1,1,reset,1,66.958,1.0,
2,1,1,2,after1,1,78.542,1.34,
2,1,1,2,after8,1,79.058,1.341,
2,1,1,2,reset,1,78.225,1.338,
2,1,1,3,after1,1,83.892,1.717,
2,1,1,3,after8,1,83.733,1.687,
2,1,1,3,reset,1,84.0,1.718,
2,1,1,4,after1,1,89.175,2.144,
2,1,1,4,after8,1,89.292,2.083,
2,1,1,4,reset,1,88.867,2.143,
2,1,1,5,after1,1,93.425,2.584,
2,1,1,5,after8,1,93.483,2.488,
2,1,1,5,reset,1,93.4,2.582,
2,1,1,6,after1,1,96.567,3.047,
2,1,1,6,after8,1,97.35,2.901,
2,1,1,6,reset,1,96.467,3.046,
2,1,1,8,after1,1,100.0,4.023,
2,1,1,8,after8,1,100.0,3.714,
2,1,1,8,reset,1,100.0,4.017,
2,1,2,8,after1,1,100.0,4.01,
2,1,2,8,after8,1,100.0,3.603,
2,1,2,8,reset,1,100.0,4.009,
2,1,8,8,after1,1,99.75,3.517,
2,1,8,8,after8,1,99.95,2.533,
2,1,8,8,reset,1,99.967,2.921,
2,2,2,4,after1,1,100.0,2.148,
2,2,2,4,after8,1,100.0,2.048,
2,2,2,4,reset,1,100.0,2.141,
2,4,4,2,after1,1,100.0,1.341,
2,4,4,2,after8,1,100.0,1.346,
2,4,4,2,reset,1,100.0,1.318,
2,8,8,1,after1,1,100.0,1.0,
2,8,8,1,after8,1,100.0,1.0,
2,8,8,1,reset,1,100.0,1.0,
3,1,1,8,after1,1,100.0,2.774,
3,1,1,8,after8,1,100.0,2.658,
3,1,1,8,reset,1,100.0,2.774,
3,1,2,8,after1,1,100.0,2.767,
3,1,2,8,after8,1,100.0,2.61,
3,1,2,8,reset,1,100.0,2.78,
3,1,8,8,after1,1,99.958,2.649,
3,1,8,8,after8,1,99.983,2.245,
3,1,8,8,reset,1,99.983,2.488,
3,2,2,4,after1,1,100.0,1.661,
3,2,2,4,after8,1,100.0,1.629,
3,2,2,4,reset,1,100.0,1.648,
3,4,4,2,after1,1,100.0,1.192,
3,4,4,2,after8,1,100.0,1.2,
3,4,4,2,reset,1,100.0,1.208,
3,8,8,1,after1,1,100.0,1.0,
3,8,8,1,after8,1,100.0,1.0,
3,8,8,1,reset,1,100.0,1.0,
4,1,1,8,after1,1,100.0,2.217,
4,1,1,8,after8,1,100.0,2.164,
4,1,1,8,reset,1,100.0,2.216,
4,1,2,8,after1,1,100.0,2.209,
4,1,2,8,after8,1,100.0,2.137,
4,1,2,8,reset,1,100.0,2.235,
4,1,8,8,after1,1,100.0,2.162,
4,1,8,8,after8,1,100.0,1.985,
4,1,8,8,reset,1,100.0,2.122,
4,2,2,4,after1,1,100.0,1.459,
4,2,2,4,after8,1,100.0,1.436,
4,2,2,4,reset,1,100.0,1.475,
4,4,4,2,after1,1,100.0,1.145,
4,4,4,2,after8,1,100.0,1.141,
4,4,4,2,reset,1,100.0,1.136,
4,8,8,1,after1,1,100.0,1.0,
4,8,8,1,after8,1,100.0,1.0,
4,8,8,1,reset,1,100.0,1.0,
8,1,1,8,after1,1,100.0,1.528,
8,1,1,8,after8,1,100.0,1.507,
8,1,1,8,reset,1,100.0,1.522,
8,1,2,8,after1,1,100.0,1.505,
8,1,2,8,after8,1,100.0,1.49,
8,1,2,8,reset,1,100.0,1.53,
8,1,8,8,after1,1,100.0,1.508,
8,1,8,8,after8,1,100.0,1.488,
8,1,8,8,reset,1,100.0,1.529,
8,2,2,4,after1,1,100.0,1.205,
8,2,2,4,after8,1,100.0,1.203,
8,2,2,4,reset,1,100.0,1.208,
8,4,4,2,after1,1,100.0,1.069,
8,4,4,2,after8,1,100.0,1.066,
8,4,4,2,reset,1,100.0,1.061,
8,8,8,1,after1,1,100.0,1.0,
8,8,8,1,after8,1,100.0,1.0,
8,8,8,1,reset,1,100.0,1.0,
16,1,1,1,after1,1,83.292,1.0,
16,1,1,1,after8,1,83.308,1.0,
16,1,1,1,reset,1,83.075,1.0,
16,1,1,2,after1,1,100.0,1.036,
16,1,1,2,after8,1,100.0,1.033,
16,1,1,2,reset,1,100.0,1.035,
16,1,1,3,after1,1,100.0,1.067,
16,1,1,3,after8,1,100.0,1.061,
16,1,1,3,reset,1,100.0,1.064,
16,1,1,8,after1,1,100.0,1.241,
16,1,1,8,after8,1,100.0,1.248,
16,1,1,8,reset,1,100.0,1.238,
16,1,2,8,after1,1,100.0,1.231,
16,1,2,8,after8,1,100.0,1.224,
16,1,2,8,reset,1,100.0,1.251,
16,1,8,8,after1,1,100.0,1.234,
16,1,8,8,after8,1,100.0,1.233,
16,1,8,8,reset,1,100.0,1.245,
16,2,2,4,after1,1,100.0,1.098,
16,2,2,4,after8,1,100.0,1.09,
16,2,2,4,reset,1,100.0,1.095,
16,4,4,2,after1,1,100.0,1.034,
16,4,4,2,after8,1,100.0,1.033,
16,4,4,2,reset,1,100.0,1.03,
16,8,8,1,after1,1,100.0,1.0,
16,8,8,1,after8,1,100.0,1.0,
16,8,8,1,reset,1,100.0,1.0,
17,1,4,64,after1,1,99.158,3.722,
17,1,4,64,after8,1,99.025,3.189,
17,1,4,64,reset,1,98.142,3.628,
17,1,4,128,after1,1,98.358,5.994,
17,1,4,128,after8,1,98.233,4.057,
17,1,4,128,reset,1,98.783,4.919,
17,1,4,256,after1,1,99.108,7.537,
17,1,4,256,after8,1,99.617,4.544,
17,1,4,256,reset,1,98.333,5.649,
17,1,8,64,after1,1,99.342,3.384,
17,1,8,64,after8,1,99.342,2.481,
17,1,8,64,reset,1,99.375,2.797,
17,2,4,64,after1,1,99.508,3.656,
17,2,4,64,after8,1,99.483,3.015,
17,2,4,64,reset,1,99.092,3.435,
17,2,4,128,after1,1,99.125,5.745,
17,2,4,128,after8,1,99.792,3.609,
17,2,4,128,reset,1,99.633,4.372,
17,2,4,256,after1,1,98.85,7.086,
17,2,4,256,after8,1,99.767,3.964,
17,2,4,256,reset,1,99.817,4.876,
17,3,3,64,after1,1,98.383,3.716,
17,3,3,64,after8,1,98.858,3.087,
17,3,3,64,reset,1,99.017,3.599,
17,3,3,128,after1,1,98.55,5.851,
17,3,3,128,after8,1,98.525,3.68,
17,3,3,128,reset,1,99.517,4.489,
17,3,3,256,after1,1,99.842,7.251,
17,3,3,256,after8,1,99.392,4.108,
17,3,3,256,reset,1,99.217,5.139,
17,4,4,64,after1,1,99.167,3.382,
17,4,4,64,after8,1,99.775,2.548,
17,4,4,64,reset,1,99.592,2.871,
17,4,4,256,after1,1,100.0,6.19,
17,4,4,256,after8,1,99.908,3.1,
17,4,4,256,reset,1,100.0,3.621,
24,1,1,96,after1,1,100.0,4.07,
24,1,1,96,after8,1,100.0,3.725,
24,1,1,96,reset,1,100.0,4.073,
24,1,1,128,after1,1,100.0,5.354,
24,1,1,128,after8,1,100.0,4.74,
24,1,1,128,reset,1,100.0,5.358,
24,1,1,256,after1,1,94.617,10.212,
24,1,1,256,after8,1,94.417,7.953,
24,1,1,256,reset,1,95.925,10.224,
24,1,4,64,after1,1,100.0,2.846,
24,1,4,64,after8,1,100.0,2.592,
24,1,4,64,reset,1,99.9,2.835,
24,1,4,128,after1,1,96.083,4.882,
24,1,4,128,after8,1,97.517,3.719,
24,1,4,128,reset,1,97.658,4.407,
24,1,4,256,after1,1,98.8,7.07,
24,1,4,256,after8,1,96.608,4.248,
24,1,4,256,reset,1,99.392,5.357,
24,1,8,64,after1,1,99.692,2.695,
24,1,8,64,after8,1,98.425,2.218,
24,1,8,64,reset,1,99.008,2.481,
24,2,2,96,after1,1,99.933,4.036,
24,2,2,96,after8,1,98.875,3.506,
24,2,2,96,reset,1,99.575,3.993,
24,2,2,128,after1,1,98.35,5.096,
24,2,2,128,after8,1,96.533,4.109,
24,2,2,128,reset,1,97.125,4.938,
24,2,2,256,after1,1,97.533,7.502,
24,2,2,256,after8,1,99.45,4.818,
24,2,2,256,reset,1,98.575,5.983,
24,2,4,64,after1,1,99.325,2.809,
24,2,4,64,after8,1,99.9,2.503,
24,2,4,64,reset,1,99.883,2.768,
24,2,4,128,after1,1,98.342,4.677,
24,2,4,128,after8,1,98.717,3.358,
24,2,4,128,reset,1,97.1,4.01,
24,2,4,256,after1,1,98.492,6.759,
24,2,4,256,after8,1,100.0,3.795,
24,2,4,256,reset,1,98.917,4.669,
24,3,3,64,after1,1,99.683,2.837,
24,3,3,64,after8,1,99.925,2.532,
24,3,3,64,reset,1,99.583,2.811,
24,3,3,128,after1,1,96.108,4.78,
24,3,3,128,after8,1,97.7,3.451,
24,3,3,128,reset,1,97.708,4.15,
24,3,3,256,after1,1,97.867,6.936,
24,3,3,256,after8,1,98.175,3.912,
24,3,3,256,reset,1,99.767,4.875,
24,4,4,64,after1,1,99.617,2.719,
24,4,4,64,after8,1,99.1,2.265,
24,4,4,64,reset,1,99.567,2.497,
24,4,4,256,after1,1,99.567,6.011,
24,4,4,256,after8,1,99.142,3.012,
24,4,4,256,reset,1,99.1,3.517,
32,1,1,1,after1,1,83.492,1.0,
32,1,1,1,after8,1,83.442,1.0,
32,1,1,1,reset,1,83.425,1.0,
32,1,1,2,after1,1,100.0,1.017,
32,1,1,2,after8,1,100.0,1.016,
32,1,1,2,reset,1,100.0,1.017,
32,1,1,3,after1,1,100.0,1.033,
32,1,1,3,after8,1,100.0,1.032,
32,1,1,3,reset,1,100.0,1.03,
32,1,1,96,after1,1,100.0,3.143,
32,1,1,96,after8,1,100.0,2.989,
32,1,1,96,reset,1,100.0,3.142,
32,1,1,128,after1,1,100.0,4.063,
32,1,1,128,after8,1,100.0,3.737,
32,1,1,128,reset,1,100.0,4.056,
32,1,1,256,after1,1,99.208,7.978,
32,1,1,256,after8,1,99.967,6.58,
32,1,1,256,reset,1,100.0,8.006,
32,1,4,64,after1,1,99.492,2.301,
32,1,4,64,after8,1,100.0,2.167,
32,1,4,64,reset,1,100.0,2.325,
32,1,4,128,after1,1,98.617,3.909,
32,1,4,128,after8,1,98.442,3.267,
32,1,4,128,reset,1,98.175,3.78,
32,1,4,256,after1,1,97.483,6.245,
32,1,4,256,after8,1,97.608,4.043,
32,1,4,256,reset,1,97.058,5.005,
32,1,8,64,after1,1,99.275,2.234,
32,1,8,64,after8,1,99.267,1.985,
32,1,8,64,reset,1,98.692,2.142,
32,2,2,96,after1,1,100.0,3.155,
32,2,2,96,after8,1,99.658,2.847,
32,2,2,96,reset,1,99.808,3.163,
32,2,2,128,after1,1,97.983,4.026,
32,2,2,128,after8,1,99.142,3.487,
32,2,2,128,reset,1,99.45,4.003,
32,2,2,256,after1,1,94.783,6.652,
32,2,2,256,after8,1,94.2,4.572,
32,2,2,256,reset,1,95.25,5.701,
32,2,4,64,after1,1,100.0,2.291,
32,2,4,64,after8,1,99.567,2.147,
32,2,4,64,reset,1,100.0,2.291,
32,2,4,128,after1,1,99.217,3.82,
32,2,4,128,after8,1,97.508,3.033,
32,2,4,128,reset,1,98.65,3.571,
32,2,4,256,after1,1,99.642,5.943,
32,2,4,256,after8,1,99.167,3.627,
32,2,4,256,reset,1,99.108,4.454,
32,3,3,64,after1,1,100.0,2.297,
32,3,3,64,after8,1,100.0,2.149,
32,3,3,64,reset,1,99.8,2.273,
32,3,3,128,after1,1,98.7,3.858,
32,3,3,128,after8,1,97.458,3.101,
32,3,3,128,reset,1,96.125,3.678,
32,3,3,256,after1,1,98.992,6.081,
32,3,3,256,after8,1,99.65,3.763,
32,3,3,256,reset,1,98.342,4.591,
32,4,4,64,after1,1,99.017,2.245,
32,4,4,64,after8,1,98.825,2.041,
32,4,4,64,reset,1,99.742,2.187,
32,4,4,256,after1,1,100.0,5.369,
32,4,4,256,after8,1,100.0,2.93,
32,4,4,256,reset,1,99.508,3.375,
